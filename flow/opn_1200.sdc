# Constraints of the 1.2 GHz grade

# The block's constraints at the grade's clock, and those that the scan exit
# change of release 1.1 adds for its held test mode registers
set ::OPN_GRADE 1200
source flow/opn.sdc
source eco/scan_exit/opn_eco.sdc
