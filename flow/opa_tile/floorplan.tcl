# opa_tile outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline from the cell area, unless settings fix it
if {![info exists die_size]} {
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set core_area [expr {$cell_area * (1.0 + $floorplan_growth) / $floorplan_utilization}]
    set core_width [expr {sqrt($core_area / $floorplan_aspect)}]
    set core_height [expr {$core_width * $floorplan_aspect}]
    lassign $die_grid grid_x grid_y
    lassign $core_margin margin_x margin_y
    set die_size [list \
        [format %.3f [expr {$grid_x * ceil(($core_width + 2 * $margin_x) / $grid_x)}]] \
        [format %.3f [expr {$grid_y * ceil(($core_height + 2 * $margin_y) / $grid_y)}]]]
    puts [format "floorplan: cell area %.1f um2, core %.1f um2, die %.3f x %.3f um" \
        $cell_area $core_area {*}$die_size]
}

lassign $die_size die_width die_height
lassign $core_margin margin_x margin_y
initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
