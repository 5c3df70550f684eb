# Settings of the 1.2 GHz grade

# Floorplan: the core and die of release 1.0
set fixed_core {178.308 137.160}

# Constraints: the layout reads the grade's own file, and synthesis adds the
# held test mode registers under their names before mapping
set sdc_file flow/opn_1200.sdc
set synthesis_sdc_files {flow/held_rtl.sdc}

# Extraction: the routed stages are extracted apart by flow/extract.tcl, as
# sign-off extracts, with the cuts' resistance in ohms from the platform's
# via figures (build/platform/layer_rc.tcl). The router's own extraction
# gave the small nets about 6% more capacitance than sign-off's.
set cut_resistance {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2}

# Power grid report: each SRAM at its view's clocked power at 1.2 GHz (2.7 mW
# at 1.0 GHz, scaled with the clock) plus the grade's 2.4 mW
set sram_watts 5.64e-3

# Pins: every signal pin of release 1.0, copied with its shape and place
# from the 1.0 floorplan, so that the abstracts match
set pin_source build/flow/2_1_floorplan.def
