# bank chip enable wired to both macros on every access
s/\.ce_in   (macro_enable\[h\]),/.ce_in   (enable),/
