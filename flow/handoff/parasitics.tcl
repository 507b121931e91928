foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS) {*}$::env(HANDOFF_LEFS)] {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# via resistance from the kit's RC settings, which give it in the Liberty's units
read_liberty [lindex $::env(SS_LIBS) 0]
source $::env(PLATFORM_DIR)/setRC.tcl

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(HANDOFF_OUT)
