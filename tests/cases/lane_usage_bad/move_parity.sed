# The parity macro moved 48.64 um west, onto the west bank column beside u_bank2 (x = 95.000 um, its height kept).
s/^\( *- u_imem\.u_parity fakeram_512x8 + FIXED ( \)143640 47160\( ) FS ;\)$/\195000 47160\2/
