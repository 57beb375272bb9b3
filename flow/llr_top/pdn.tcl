add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# column and spine edges
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set column_west [$die xMax]
set column_east [$die xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set column_west [expr {min($column_west, [$box xMin])}]
    set column_east [expr {max($column_east, [$box xMax])}]
  }
}
set west_center [expr {([$die xMin] + $column_west) / 2.0 / $dbu}]
set spine_center [expr {($column_east + [$die xMax]) / 2.0 / $dbu}]

# M7 pairs are centered on the west channel and on the spine, and repeat over the tiles at about 10 um, so the
# channel's and spine's own grids reach the mesh through M6 and M7 beside the tiles.
set m7_width 0.544
set m7_spacing 0.4
set m7_span [expr {$spine_center - $west_center}]
set m7_pitch [expr {$m7_span / round($m7_span / 10.0)}]
set m7_offset [expr {$west_center - $m7_width - $m7_spacing / 2.0}]

# standard-cell grid and the mesh
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10 -offset 2
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10 -offset 2
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles, through their M6 pins
define_pdn_grid -macro -name tile -cells llr_tile -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}
