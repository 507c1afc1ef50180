# ==============================================================================
# load_def.tcl    Slow and fast views of a DEF for reports
# ==============================================================================

source flow/settings.tcl

foreach lef $lef_files {
    read_lef $lef
}
define_corners slow fast
foreach lib $lib_files {
    read_liberty -corner slow $lib
}
foreach lib $fast_lib_files {
    read_liberty -corner fast $lib
}
read_def $view_def
