# body store clock request with its bank-queue term stuck at 1, so that the gated clock never stops
s/queues_busy = queues_busy | (queue_count\[b\] != '0) | bank_enable\[b\];/queues_busy = 1'b1 | bank_enable[b];/
