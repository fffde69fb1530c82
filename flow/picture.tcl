read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -width 800 -display_option {Instances/Physical/* false} $::env(PICTURE_PNG)
