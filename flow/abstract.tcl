# ----------------------------------------------------------------------------
# abstract.tcl  Lane LEF and one-corner Liberty from its database
# ----------------------------------------------------------------------------
# One session per corner: with several corners loaded, every view would get
# the slow corner's clock-to-output. The SDC is read without drivers
# (SDC_VIEW=abstract), which write_timing_model would count into every arc.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ABSTRACT_ODB)

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set views $::env(ABSTRACT_DIR)
file mkdir $views
set corner $::env(ABSTRACT_CORNER)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
