# apb ready from the reset synchronizer's first stage alone, as before the ready fix
s/apb_pready <= ~(rst & rst_next);/apb_pready <= ~rst_next;/
