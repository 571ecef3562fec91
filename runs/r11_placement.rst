r11: placement of the reworked RTL
==================================

Run r11 places the RTL after its timing rework (commit f968a09: the merges 6958397 and c90233a and the reset copies), with the flow of commit 8d70a72 (placement density 0.60, halo blockages not yet clipped). Its question was whether the rework brings placed setup at SS within the trial target of -0.047 ns. It does, with no failing endpoint.

Rework
------

The r08 placement had 5,692 failing setup endpoints. ``make timing-families`` groups them by the units of their startpoint and endpoint (SS, ideal clocks, placement parasitics):

::

       worst  count  startpoint unit -> endpoint unit
      -557.2    192  u_sort -> g_lane[*].u_cost_lane
      -312.8   2106  u_link_in -> u_scan
      -267.2   2415  u_scan -> g_stack[*].u_stack
      -171.8      1  u_core_reset_sync -> port in_desc_ready
      -150.6    269  u_sort -> u_sort
      -150.4    330  u_tscale -> g_stack[*].u_stack
      -143.5    110  u_sort/u_extra_search -> u_sort/u_extra_search/u_row_list

Each family got its own change, listed with its report in ``doc/plan.rst`` (section RTL freeze). The context read goes through one-hot selects that ``link_in`` registers from the incoming beat. Every stack registers its own copy of ``scan``'s control and of the temporal group, so no path crosses the die into the merge logic. The lanes get one more stage for the MV difference classes (latency 23), and a list that meets a full output register stalls the lanes instead of being dropped, because with the extra stage a drop could have pushed the next descriptor's latency past 24 (review row M3). The ready outputs take their reset from a copy of the synchronizer's last stage.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r08 (RTL 4a6ed57)
     - r11 (RTL f968a09)
   * - synthesized cells
     - 229,985
     - 214,530 (197,390 without buffers and ties)
   * - synthesized area with the SRAMs
     - 32,622 um2
     - 31,897 um2
   * - SLVT share of the synthesized cells
     - 30.4%
     - 28.6%
   * - outline
     - 138.7 x 548.1 um
     - 137.3 x 542.7 um
   * - failing endpoints before repair
     - not counted
     - 28
   * - failing endpoints after repair
     - 5,692
     - 0
   * - setup repair
     - 500 moves, stopped at the limit
     - 48 resizes and 3 buffers, finished
   * - placed WNS at SS (ideal clocks)
     - -0.557 ns
     - +0.0008 ns (worst slack)
   * - TNS
     - -911 ns
     - 0
   * - placed area, utilization
     - 37,344 um2, 50%
     - 35,085 um2, 48%

By unit, synthesis now gives the temporal projection 59,379 cells, the stacks 43,817, the sort with its banks and extra search 36,986, the context 30,069, the lanes 17,352 and ``scan`` 14,978. The context lost 11,000 cells to its flat AND-OR read multiplexers, and the projection 900 flops to the output register that moved into the stacks.

The worst paths after repair (slack in ps):

::

    g_lane[3].u_cost_lane/class_row[1]$_DFF_P_/QN    g_lane[3].u_cost_lane/candidate_later[1]$_DFF_P_/D    0.8
    u_sort/g_state_slice[0].select_n[9]$_DFF_P_/QN   u_sort/ranked_mv[64]$_DFF_P_/D                        1.9
    u_sort/g_state_slice[0].select_n[9]$_DFF_P_/QN   u_sort/ranked_mv[89]$_DFF_P_/D                        2.4
    g_lane[1].u_cost_lane/class_col[4]$_DFF_P_/QN    g_lane[1].u_cost_lane/candidate_later[4]$_DFF_P_/D    2.5

The worst starts at a class flop that drives 12.7 fF with a 154 ps slew, so the lane's seed stage still has room for a larger flop or a duplicated class bit. ``make timing-families`` on this placement reports 0 failing endpoints.

.. image:: r11_placement.png
   :width: 190

The picture shows the same empty strips along the east and west edges as r10, from a target density of 0.60 on a 48% core. The next run uses 0.55.

Clock tree
----------

The tree stage ran on this placement with the flow of commit 91f92cb (design repair with the scan enable's case lifted) in a build folder of its own. The builder made 403 buffers for 1,392 sinks on the macro and gate net of ``clk``, 7,424 free registers and 744 ``pclk`` registers (at least 8 buffers on a clock path). With propagated clocks, 929 endpoints missed setup, the worst -173.5 ps at the enable of a context clock gate clone, since a gate is clocked a stage earlier than the registers that launch its enable. Setup repair reached -44.9 ps (631 endpoints) by its 130th move and held there through its 500 moves. An earlier version of this record said the run was stopped there: the log had been read only to move 351, while the stage went on to its end and wrote its database. After the last move, with the enables' slack recomputed, the worst slack was -10.1 ps on 51 endpoints (lane class flops, TNS -0.16 ns), and hold repair then inserted 1,091 buffers (worst hold slack +5.0 ps against the 5 ps margin):

::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
          0*  |       0 |       0 |        0 |      0 |     0 |    +0.0% | -173.543 |   -63405.9 |   -33759.4 |    929
         10*  |       1 |       4 |        5 |      0 |     1 |    +0.0% | -102.650 |   -62699.3 |   -17221.5 |    929
        132+  |       1 |     107 |       15 |      0 |     1 |    +0.0% |  -44.925 |   -60350.9 |    -5997.2 |    631
        500+  |       1 |     235 |       15 |      0 |     4 |    +0.0% |  -44.925 |   -59242.6 |    -2178.0 |    631
       final  |       1 |     752 |       15 |      0 |     4 |    +0.0% |  -10.126 |   -58315.2 |     -158.4 |     51
    [INFO RSZ-0032] Inserted 1091 hold buffers.
    Design area 35959 um^2 49% utilization.

So the reworked RTL is within the trial target after the tree too, before routing. Our clock report on this database (placement parasitics, M5 clock wires) gives an insertion delay of 412.3 ps and a skew of 81.0 ps. The clock port's outside driver alone takes 74.7 ps of it, because the two root buffers that the builder places at the middle of the core load the port with 18.3 fF, most of it the 68 um wire from the west edge.

Not run: global and detailed routing of this RTL, and the sign-off of its layout.
