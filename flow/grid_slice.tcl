source [file join [file dirname [info script]] stage.tcl]
load_stage 1_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PLACES
# M6 straps go in pairs between the M6 bands made at floorplan, so their
# pitch and offset are read back from those blockages.
set band_edges {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend band_edges [list [$box yMin] [$box yMax]]
  }
}
set band_edges [lsort -integer -index 0 $band_edges]
lassign [lindex $band_edges 0] first_low first_high
set band_pitch [expr {[lindex $band_edges 1 0] - $first_low}]
set gap_center [expr {$first_low - ($band_pitch - ($first_high - $first_low)) / 2.0}]
set core_ly [[$block getCoreArea] yMin]
set m6_width 0.16
set m6_spacing 0.096
set m6_offset [expr {($gap_center - $core_ly) / $dbu - ($m6_width + $m6_spacing) / 2}]

# M5 PLACES
# The rows stop 2 um short of the east bank's pins, so a strap pair is put
# just inside their east end. Fed from the west only, the rails there gave
# the estimate's worst drop (0.9%).
set rows_ux 0
foreach row [$block getRows] {
  set rows_ux [expr {max($rows_ux, [[$row getBBox] xMax])}]
}
set m5_pitch 2.7
set m5_offset [expr {fmod(($rows_ux - [[$block getCoreArea] xMin]) / double($dbu) - 0.36, $m5_pitch)}]

# CORE GRID
# Rails on M1 and M2, M5 straps every 2.7 um (ten rows), M6 straps between
# the bands. The M6 straps are the slice's supply pins. They are 0.16 um
# wide, since the top's M7 straps reach them every 2.4 um and M6 is the
# slice's scarcest horizontal layer: at 0.288 um global routing overflowed
# about 15 times as much. One more pair runs above the last band, along the
# north edge, where the rows beside the banks' north ends are 5 um from
# the pair below it.
define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch [expr {$band_pitch / double($dbu)}] -offset $m6_offset
set north_offset [expr {([lindex $band_edges end 1] - $core_ly) / double($dbu) + $m6_spacing + $m6_width / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch [expr {$band_pitch / double($dbu)}] -offset $north_offset -number_of_straps 2 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# HEADER BANKS
# The upright banks have their M4 supply pins running west to east, so M5
# straps cross them and reach the M6 straps above. At the core's 0.12 um
# every 2.7 um, the far ends of the bank pins had the worst drop.
define_pdn_grid -name banks -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo 0.5
add_pdn_stripe -grid banks -layer M5 -width 0.216 -spacing 0.072 -pitch 1.35 -offset 0.5
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# BANK PIN VIAS
# The grid fills each via's M4 landing to the 0.096 um height of the bank
# pin, and a horizontal M4 shape of an even multiple of the minimum width
# breaks M4.W.3 wherever the bank's own layout is absent, as at the top. The
# vias to the bank pins therefore take one row of cuts with a 0.072 um
# landing inside the pin.
set bank_enclosure [expr {round(0.024 * $dbu)}]
foreach via [$block getVias] {
  if {![$via hasParams]} continue
  set params [$via getViaParams]
  if {[[$params getBottomLayer] getName] ne "M4" || [[$params getTopLayer] getName] ne "M5"} continue
  $params setNumCutRows 1
  $params setYBottomEnclosure $bank_enclosure
  $via setViaParams $params
  puts "[$via getName]: one cut row, M4 landing [expr {([$params getYCutSize] + 2 * $bank_enclosure) / double($dbu)}] um"
}

check_power_grid -net VDD
check_power_grid -net VSS
save_stage 2_grid
