# Settings of the compact outline (release 3.0)

# Floorplan: the core is fixed in rows and sites, 2,919 sites x 449 rows
# (157.626 x 121.230 um, 1.30:1), since one row more than the netlist needs
# would take the die over its goal
set fixed_core [list [expr {2919 * 0.054}] [expr {449 * 0.270}]]

# Macros: the arrangement of the SRAMs, by name, from make
set macro_script flow/macros_compact.tcl
set arrangement stacks
if {[info exists ::env(OPN_ARRANGEMENT)] && $::env(OPN_ARRANGEMENT) ne ""} {
    set arrangement $::env(OPN_ARRANGEMENT)
}

# Constraints: the block's at 1.0 GHz with those of the scan exit change, and
# synthesis adds the held test mode registers under their names before
# mapping, as for the 1.2 GHz grade
set sdc_file flow/opn_compact.sdc
set synthesis_sdc_files {flow/held_rtl.sdc}

# Extraction: the routed stages are extracted apart by flow/extract.tcl, as
# sign-off extracts, with the cuts' resistance in ohms from the platform's
# via figures, as for the 1.2 GHz grade
set cut_resistance {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2}

# Pins: every signal pin of release 1.0, with its shape, its edge and its
# order along the edge, spread over the shorter edges
set pin_source build/flow/2_1_floorplan.def
set pin_scale 1

# Placement: the port registers held in their IO bands
set place_setup flow/place_compact.tcl

# The crossbar's muxes have many pins a cell, and at the stock density of 0.70
# their M2 and M4 tracks ran over at the trial global route. The cells fill
# about 48% of the room beside the SRAMs, so they are spread to 0.55, and
# the placer swells cells where routes would fill more than 90% of a window.
set place_density 0.55
lappend place_options -routability_target_rc_metric 0.9

# Spare cells at the density of release 1.0: its 8 x 6 groups stand about
# 22 um apart on its core. On this core 8 x 5 groups stand 19.7 um x 24.2 um
# apart, so that no logic lies more than 22 um (Manhattan) from a group, with
# 2.09 groups per 1,000 um2 of core against 1.0's 1.96.
set spare_grid {8 5}
