# status crossing that starts a transfer straight after a core reset, without the quiet time
s/assign start = quiet_done && !request && !acknowledge_synced;/assign start = !request \&\& !acknowledge_synced;/
