# 9-point part of the row engine with its pass term stuck at 1, so that its clock runs in every pass
s/    \.enable    (rst | pass_start | (active & pass == 2'd2)),/    .enable    (rst | pass_start | active),/
