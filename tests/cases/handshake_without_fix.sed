# control crossing without the wait for the apb reset pin, as before the reset-order fix
/source_reset_n/d
/the apb reset pin, synchronized/,/a short apb reset during a transfer/d
/end else if (!source_released) begin/,/target_load <= 1'b0;/d
