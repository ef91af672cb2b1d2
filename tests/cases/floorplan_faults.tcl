# Damaged copies of a placed database for the floorplan check. Each fault
# below names the message that the check must print for it.
# rotated_macro: orientation R90, only R0 and MX
# moved_pin: on the 'east' edge, expected west
# cut_chain: breaks after
# plain_flop: is a plain flop
# topmetal2: has a shape on TopMetal2
# signal_topmetal2: is routed on TopMetal2
# clocked_spare: spare_band_0_flop_0 is a scan flop in no chain
# unchained_flop: is a scan flop in no chain
# missing_spare_group: from the nearest spare group, over
# open_spare_input: spare_south_0_mux_0 input S is not tied low in its group
source flow/settings.tcl
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $::env(FAULT) {
  rotated_macro {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setPlacementStatus FIRM
        break
      }
    }
  }
  moved_pin {
    set pin [lindex [[$block findBTerm "s_tone_tdata\[0\]"] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set die [$block getDieArea]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer [expr {[$die xMax] - 400}] [expr {$y - 100}] [$die xMax] [expr {$y + 100}]
  }
  cut_chain {
    foreach inst [$block getInsts] {
      set scd [$inst findITerm SCD]
      if {$scd ne "NULL" && [$scd getNet] ne "NULL" && ![llength [[$scd getNet] getBTerms]] &&
          ![string match spare_* [$inst getName]]} {
        $scd disconnect
        break
      }
    }
  }
  plain_flop {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        set name [$inst getName]
        set location [$inst getLocation]
        set pins {}
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {D CLK RESET_B Q}} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
          }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] $name]
        $flop setLocation {*}$location
        $flop setPlacementStatus PLACED
        dict for {pin net} $pins {
          [$flop findITerm $pin] connect $net
        }
        break
      }
    }
  }
  topmetal2 {
    set net [$block findNet VDD]
    set swire [lindex [$net getSWires] 0]
    set core [$block getCoreArea]
    odb::dbSBox_create $swire [[[ord::get_db] getTech] findLayer TopMetal2] [$core xMin] [$core yMin] \
      [expr {[$core xMin] + 10 * $dbu}] [expr {[$core yMin] + 10 * $dbu}] STRIPE
  }
  signal_topmetal2 {
    set net [$block findNet scan_en]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set core [$block getCoreArea]
    $encoder newPath [[[ord::get_db] getTech] findLayer TopMetal2] ROUTED
    $encoder addPoint [$core xMin] [$core yMin]
    $encoder addPoint [expr {[$core xMin] + 10 * $dbu}] [$core yMin]
    $encoder end
  }
  clocked_spare {
    set spare [$block findInst spare_band_0_flop_0]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        set clock [[$inst findITerm CLK] getNet]
        break
      }
    }
    $spare setDoNotTouch false
    [[$spare findITerm CLK] getNet] setDoNotTouch false
    [$spare findITerm CLK] disconnect
    [$spare findITerm CLK] connect $clock
  }
  unchained_flop {
    # The flop's successor takes its scan input, so the chain stays whole.
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1" || [[$inst findITerm SCD] getNet] eq "NULL"} continue
      set next ""
      foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set next $iterm
        }
      }
      if {$next eq ""} continue
      set previous [[$inst findITerm SCD] getNet]
      [$inst findITerm SCD] disconnect
      $next disconnect
      $next connect $previous
      break
    }
  }
  missing_spare_group {
    foreach inst [$block getInsts] {
      if {[string match spare_band_12_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch false
          }
        }
        $inst setDoNotTouch false
        odb::dbInst_destroy $inst
      }
    }
  }
  open_spare_input {
    set spare [$block findInst spare_south_0_mux_0]
    $spare setDoNotTouch false
    [[$spare findITerm S] getNet] setDoNotTouch false
    [$spare findITerm S] disconnect
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_db $::env(FAULT_DB)
