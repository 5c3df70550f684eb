# Constraints of the compact outline (release 3.0)

# The block's constraints at 1.0 GHz, and those that the scan exit change of
# release 1.1 adds for its held test mode registers
set ::OPN_GRADE 1000
source flow/opn.sdc
source eco/scan_exit/opn_eco.sdc
