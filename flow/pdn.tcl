# Power grid

source [file join [file dirname [info script]] open.tcl]
open_stage
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# cell grid: met1 rails, met4 and met5 straps
define_pdn_grid -name cells -voltage_domains Core
add_pdn_stripe -grid cells -layer met1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid cells -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid cells -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid cells -layers {met1 met4}
add_pdn_connect -grid cells -layers {met4 met5}

# The SRAMs' met4 rings join the met5 straps above them.
define_pdn_grid -name srams -voltage_domains Core -macro -cells $sram_masters -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}

pdngen

# Feed each net at the west and east ends of its met5 straps, where the
# chip's grid continues.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set length [expr {round($supply_pin_length * $dbu)}]
set met5 [[[ord::get_db] getTech] findLayer met5]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set pins 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $met5} continue
      if {[$wire xMin] != [$die xMin] || [$wire xMax] != [$die xMax]} continue
      foreach x [list [$die xMin] [expr {[$die xMax] - $length}]] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $met5 $x [$wire yMin] [expr {$x + $length}] [$wire yMax]
        $bpin setPlacementStatus FIRM
        incr pins
      }
    }
  }
  stage_message "$name fed at $pins strap ends"
  if {!$pins} {
    error "$name has no met5 strap across the die"
  }
}

# Every supply pin must be on its net, and each net's grid in one piece.
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage
