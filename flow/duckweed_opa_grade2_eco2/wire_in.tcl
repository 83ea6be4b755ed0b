# The patched DEF with the change's wiring spliced in, as a database

source flow/common/kit.tcl
set build_dir $::env(BUILD_DIR)
foreach lef [concat [kit_lefs] $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $build_dir/6_eco_spliced.def
write_db $build_dir/6_eco_wired.odb
