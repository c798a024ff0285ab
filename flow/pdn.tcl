# SUPPLY NETS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# CORE GRID
# The bumps of each rail are 50 um apart, with the two rails offset by 25 um
# in both directions and the array centred on the core. M9 and M8 straps run
# under them, so that a bump sits where two straps of its rail cross.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set bump_pitch 50.0
set rail_pitch [expr {$bump_pitch / 2}]
set top_width 2.0
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
# M5 and M7 straps are twice as dense as M6. At 5.4 and 12.5 um the central
# channel, which holds the link memories and the crossbars, dropped over 20 mV
# at the workload's power, most of it on M5 to M7. M7 is already at its widest.
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {2.581} -pitch {6.25} -offset {2.978}
# Halfway between the bump straps runs a pair of narrower straps, VDD and VSS
# side by side, so that each rail has a strap at most 14 um from any point
# and M7 carries current half as far as before. The bump points are written
# from the widest straps only.
set pair_width 1.8
set pair_gap 1.2
foreach {layer extent} [list M9 [$core dx] M8 [$core dy]] {
  set extent [expr {$extent / double($dbu)}]
  set count [expr {int(($extent - 2 * $top_width) / $rail_pitch) + 1}]
  set first [expr {($extent - ($count - 1) * $rail_pitch) / 2}]
  add_pdn_stripe -grid {core} -layer $layer -width $top_width -pitch $bump_pitch \
    -spacing [expr {$rail_pitch - $top_width}] -offset [expr {$first - $top_width / 2}] \
    -starts_with POWER
  utl::info FLW 940 [format "%s straps from %.3f um of the core, every %.1f um, VDD first" $layer $first $rail_pitch]
  foreach {middle rail} [list [expr {$rail_pitch / 2}] POWER [expr {$rail_pitch * 1.5}] GROUND] {
    add_pdn_stripe -grid {core} -layer $layer -width $pair_width -pitch $bump_pitch -spacing $pair_gap \
      -offset [expr {$first + $middle - $pair_gap / 2 - $pair_width}] -starts_with $rail
  }
}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
# Cut pitches keep the via arrays above M6 within the deck's cut spacing.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114}

# MACRO GRIDS
# Banks and link memories have their supply rails on M4, which the core's M5
# straps cross. Over the banks the M6 straps are half as dense as in the
# core, so that M6 stays free for the east-west signals there. Bank straps of
# their own on M5 would run a few nm beside the core's and lose their vias.
set bank_masters {}
set link_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match fakeram7_* [$master getName]]} {
      lappend bank_masters [$master getName]
    } elseif {[string match fakeregfile_* [$master getName]]} {
      lappend link_masters [$master getName]
    }
  }
}
define_pdn_grid -name {banks} -voltage_domains {CORE} -macro -cells $bank_masters \
  -orient {R0 R180 MX MY} -halo {0 0 0 0}
add_pdn_stripe -grid {banks} -layer {M6} -width {0.288} -spacing {0.096} -pitch {10.8} -offset {1.0}
add_pdn_connect -grid {banks} -layers {M4 M5}
add_pdn_connect -grid {banks} -layers {M5 M6}
add_pdn_connect -grid {banks} -layers {M6 M7} -cut_pitch {0.078}

define_pdn_grid -name {links} -voltage_domains {CORE} -macro -cells $link_masters \
  -orient {R0 R180 MX MY} -halo {0 0 0 0}
add_pdn_connect -grid {links} -layers {M4 M5}
