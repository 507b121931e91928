# run as: openroad -exit flow/common/routed_image.tcl with DEF_FILE, PNG_FILE and QT_QPA_PLATFORM=offscreen
read_lef $::env(TECH_LEF)
foreach lef [list {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# signal wires over the cells, without supplies, fill and names
save_image -resolution 0.25 \
    -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/Fill cell} false} -display_option {{Misc/Instances/Names} false} \
    $::env(PNG_FILE)
