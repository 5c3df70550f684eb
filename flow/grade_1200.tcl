# Settings of the 1.2 GHz grade

# Floorplan: the core and die of release 1.0
set fixed_core {178.308 137.160}

# Constraints: the layout reads the grade's own file, and synthesis adds the
# held test mode registers under their names before mapping
set sdc_file flow/opn_1200.sdc
set synthesis_sdc_files {flow/held_rtl.sdc}
