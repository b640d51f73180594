# One corner a session: with several corners loaded, every view would get the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set libraries [dict create \
    slow "$::env(WC_NLDM_LIB_FILES)" \
    fast "$::env(BC_NLDM_LIB_FILES)" \
    typical "$::env(TC_NLDM_LIB_FILES)"]
foreach library [concat [dict get $libraries $corner] $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $::env(VIEW_DATABASE)
source $::env(LAYER_PARASITICS_FILE)

# A routed slice is read with its extracted wires, ahead of the SDC, so that the port budgets follow the
# tree's arrival with them. A placed one takes the placer's estimate, which needs the clocks defined.
set spef [file rootname $::env(VIEW_DATABASE)].spef
set routed [file exists $spef]
if {$routed} {
    read_spef $spef
}

# The model is written without port drivers, because write_timing_model would count the clock driver
# into every arc.
set ::writing_views 1
set ::clock_tree_built $::env(VIEW_CLOCK_TREE)
read_sdc $::env(LSQ_SDC)
if {!$routed} {
    estimate_parasitics -placement
}

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
