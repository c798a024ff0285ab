Runs
====

One row per run that reached a stage or decided something. Timing is setup at the slow corner in
func mode with 5% OCV and 35 ps uncertainty, with ideal clocks up to R3 and from the routed design
from R4 on (the flow's own timing in R4, sign-off's in R5); hold is the count of endpoints under 0
at the fast corner. Overflow is the global route's count of grid edges over the derated capacity. The records beside this table give the
cause and the fix of each.

.. list-table::
   :header-rows: 1
   :widths: 7 14 14 9 9 9 10 7 11 10

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - M1
     - (before the RTL)
     - cycle model
     -
     -
     -
     -
     -
     -
     - ``M1_buffer_rate.rst``
   * - R0
     - (uncommitted RTL)
     - synthesis
     - -245 (estimate)
     -
     -
     -
     -
     - 33,819 (cells and macros)
     - ``R0_bank_count.rst``
   * - R1
     - (uncommitted RTL)
     - placement
     - -86
     - -7.3
     -
     -
     -
     - 74,277 (die)
     - ``R1_first_placement.rst``
   * - M2
     - (uncommitted RTL)
     - bench
     -
     -
     -
     -
     -
     -
     - ``M2_gated_clocks.rst``
   * - R2
     - (uncommitted RTL)
     - placement
     - -36.8
     - -0.53
     - 419
     - 1,680
     - not run
     - 74,650 (die)
     - ``R2_placement.rst``
   * - R3
     - d409a3d
     - placement, early sign-off
     - -187 (0 after repair)
     - -155 (0 after repair)
     - 409 (0 after repair)
     - 820
     - not run
     - 74,650 (die)
     - ``R3_ci_build.rst``
   * - R4
     - 0082be7
     - routed, partial sign-off
     - 0 (-15.6 before the ECO)
     - 0 (-0.032 before the ECO)
     - 0
     - 1,669
     - 0 (router)
     - 74,650 (die)
     - ``R4_first_route.rst``
   * - R5
     - a9dbe0f
     - routed, GDS, sign-off
     - +34.2 (sign-off, func SS)
     - 0
     - 0
     - 1,589
     - 0 (sign-off drc)
     - 73,349 (die)
     - ``R5_frozen_rtl.rst``
   * - R6
     - bfd2910
     - routed, fill (trial on R5's placement)
     - +34.6 (flow, SS)
     - 0
     - 0
     - 1,763 (after repair)
     - 0 (router)
     - 73,349 (die)
     - ``R6_hold_and_trunks.rst``
   * - R6 IR
     - 7ad3fe1
     - routed, GDS; power and IR sign-off
     - +2.5 (flow, SS)
     - 0
     - 0
     - 3,384
     - 0 (router)
     - 73,349 (die)
     - ``R6_ir.rst``
   * - R7
     - 2240a9b (sign-off at 45d826c)
     - routed, GDS, sign-off in parts
     - +12.7 (sign-off timer, func SS)
     - 0
     - 0
     - 3,654 (after repair)
     - 0 (router)
     - 73,349 (die)
     - ``R7_closure.rst``
   * - R8
     - 08294e9
     - routed, GDS, sign-off in parts
     - -154.2 (flow, SS, after the ECO round)
     - -167.4
     - 0
     - not kept
     - 0 (router)
     - 73,349 (die)
     - ``R8_revision_c.rst``
   * - R9
     - 564fed1
     - routed, GDS, sign-off in parts
     - -70.1 (flow, SS, after the ECO round)
     - -43.8
     - 0
     - 14,024 (before repair)
     - 0 (sign-off drc, 154 windows)
     - 73,349 (die)
     - ``R9_repair_settings.rst``, ``R9_signoff_parts.rst``
   * - R10
     - 862abbd
     - routed, GDS, sign-off in parts
     - -143.6 (flow, SS, after the ECO round); -130.3 (sign-off timer)
     - -167.0 (flow); -130.8 (sign-off)
     - 0
     - 10,824 (after repair)
     - 0 (router)
     - 73,349 (die)
     - ``R10_port_rule_mends.rst``
   * - R11a
     - 1ca8aa5
     - routed, GDS (kept only for the reserve comparison)
     - -103.4 (flow, SS, after the ECO round)
     - -79.9 (flow)
     - 0
     - 12,259 (before repair)
     - 0 (router)
     - 73,349 (die)
     - ``R11_route_reserve.rst``
   * - R11
     - 05375de
     - routed, GDS, sign-off in parts
     - -69.8 (flow, SS, after the ECO round); -53.6 (sign-off timer)
     - -8.0 (flow); -2.33 (sign-off)
     - 0
     - 899 (before repair)
     - 0 (router)
     - 73,349 (die)
     - ``R11_route_reserve.rst``
   * - B1
     - 407dd32
     - ``make ci`` on a clean clone (bench build)
     -
     -
     -
     -
     -
     -
     - ``B1_bench_build.rst``
