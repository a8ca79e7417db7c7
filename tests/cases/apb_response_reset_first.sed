# the apb response cleared by the synchronized reset also while a transfer waits through the reset, as before the response fix
s/assign response_clear = rst_synced && !apb_psel;/assign response_clear = rst_synced;/
