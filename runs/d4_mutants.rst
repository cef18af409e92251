Derivative at D = 4: surviving mutants
======================================

The first whole sign-off of the derivative (``make signoff-d4``, Derivative at D = 4) caught 29 of 30 mutants
over all modules at both levels, with 20 of 20 control mutants at the tile and 19 of 20 at the top:

.. code-block:: text

   router_tile_d4  14,all,survived,,input_unit.sv:57: g_row_buffer[0]...u_lane.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_input1.port_up
   router_tile_d4  12,all,set aside,,clock_gate.sv:10: ...test_enable stuck at 0 at pin SE of u_input0.g_vc[1].u_fifo.g_entry[1].u_clock_gate.u_icg
   router_d4       17,all,survived,,output_lane.sv:83: 'read_pointer == POINTER_WIDTH'(entry)' stuck at 0, in the logic of u_tile3.u_output0.g_lane[6].u_lane.front_flit
   router_d4       94,control,survived,,output_unit.sv:261: the value after 'if (credit_count[w] != ...)' stuck at 0 ..., in the logic of u_tile0.u_output0.credit_count

Each survivor changes the design only in a state that the router's ports never reach, so no test written from
Router interface can catch it, and no bench change was made. ``make mutant-proofs`` now runs on the derivative's
RTL (``build/d4/src/rtl``, D = 4) and reads the top and the tile's units themselves where the proofs of release
1.0 restated them, and it proves all three equivalent at the router's ports. Every proof starts from zeros, as
sign-off's own equivalence proofs do, holds ``scan_en`` low where a row buffer is in the model (every entry's
clock gate opens while it is high), and has a second task that must fail without the condition that the proof
rests on.

=========  =======================================================  ===========================================
mutant     change, read from ``mutated.v``                          reached only when
=========  =======================================================  ===========================================
tile 14    ``u_input1.port_up`` loads ``port_enable && link_up``    ``port_enable`` is high while the unit's
           while the unit's reset is asserted, instead of 0         reset is asserted
top 17     lane 6 of ``u_tile3.u_output0`` (global2, source row 1,  that lane holds a flit: a VC 2 flit reaches
           VC 2) shows entry 0 where its read pointer is 1          a global output
top 94     ``u_tile0.u_output0`` (global0) no longer lowers its     that unit sends on VC 2: a VC 2 flit reaches
           VC 2 credit count when it sends on VC 2                  a global output
=========  =======================================================  ===========================================

Tile mutant 14
--------------

The tile is tested inside the top (sign-off's instance ``dut.u_tile0``), so the mutant's cone is the top's
reset tree and register file. ``tile_enable.sby`` reads the whole top with the units, the row buffers, the
subswitch and the ring stop cut out (their outputs free, so every request of the ring stop is allowed), and
proves that ``port_enable`` is low in every cycle in which any of the eight tiles' ``tile_rst_n``, the reset of
its units, is low. The port-up register of the mutant then loads 0 in every reset cycle, as the RTL's does, so
the two designs never differ. The same check against the synchronized core reset, two flops ahead of the units,
fails at step 6 as it must.

Top mutants 17 and 94
---------------------

A global port carries VC 0 and 1 only (Router interface, section Routing). The earlier proof covered the output
unit and took the column flits as given. The proofs below cover the whole path of the VC field from the link
input to the output unit. Each one assumes only what another proves, besides the specification's own limits
(``scan_en`` low, a core reset of at least its minimum length).

======================  =================================================  ======================================
proof, task             proves                                             assumes
======================  =================================================  ======================================
``input_route``,        an input unit's launch towards port 0, 1, 6, 7     nothing: every input free
``global_port``         or 15 carries output VC 0 or 1
``spine_route``,        every tile's row inputs satisfy the same           the launches of every tile, as above
``rows``
``row_credit``,         no row buffer lane is written while full, and      the subswitch's credits, as below, and
``credit_loop``         no VC holds more than D row credits in all         a core reset of 4 cycles or more
                        (input, launch, spine, lane, return)
``subswitch``,          the subswitch pops only valid lanes, one a row     nothing
``pop_valid``           input a cycle
``subswitch``,          each row credit is the previous cycle's pop        nothing
``row_credit``
``row_buffer``,         a valid lane whose decoded column output is        the row inputs and pops as above, no
``row_vc_limited``      global holds output VC 0 or 1                      write to a full lane
``subswitch``,          every column channel towards a global port         every lane as above
``lane_vc_limited``     carries VC 0 or 1
``spine_route``,        every column input of the five global output       every tile's column channels, as above
``columns``             units carries VC 0 or 1
``global_output``,      the VC 2 and 3 lanes of a global output unit       its column inputs, as above
``vc_limited``          stay empty, keep read pointer 0, and are never
                        granted a send
======================  =================================================  ======================================

With those lanes idle, mutant 17's changed select is never taken, and mutant 94's missing decrement is never
asked for, because a send on VC 2 needs a grant of lane 2 or 6.

Tile mutant 12
--------------

Mutant 12 holds the test pin (SE) of one input FIFO entry's clock gate at 0. It shows only while ``scan_en`` is
high, which the tile configuration's ``[[inserted]]`` table holds at 0, so sign-off set it aside by its own rule
for a clock gate's test pin. It was not proved or tested here. Only the scan shift simulation of the routed
netlists (``make d4-scan``) drives the test pins, and it is not a mutant check.

Runs
----

``make mutant-proofs BUILD=<scratch> THREADS=3`` ran from the work tree's files (09:10 to 09:16 on
2026-12-25), with ``d4-src`` made in that build folder from release 1.1's patches and the three patches of
``d4/``. The row credit proof's bad input was then changed to leave its sum unchecked, and
``FORMAL_PROOFS=row_credit`` ran again (09:17), which gives its two lines below:

.. code-block:: text

   mutant-proofs: input_route
     input_route_any_class              FAIL     11 s  fails as it must
     input_route_global_port            PASS    238 s  proved
   mutant-proofs: spine_route
     spine_route_columns                PASS      5 s  proved
     spine_route_columns_any_vc         FAIL      9 s  fails as it must
     spine_route_rows                   PASS      6 s  proved
     spine_route_rows_any_vc            FAIL      8 s  fails as it must
   mutant-proofs: row_credit
     row_credit_credit_loop             PASS    132 s  proved
     row_credit_free_credits            FAIL     23 s  fails as it must
   mutant-proofs: row_buffer
     row_buffer_any_row_vc              FAIL      2 s  fails as it must
     row_buffer_row_vc_limited          PASS     22 s  proved
   mutant-proofs: subswitch
     subswitch_any_lane_vc              FAIL     40 s  fails as it must
     subswitch_lane_vc_limited          PASS     28 s  proved
     subswitch_pop_early                FAIL     32 s  fails as it must
     subswitch_pop_valid                PASS     25 s  proved
     subswitch_row_credit               PASS     27 s  proved
     subswitch_row_credit_same_cycle    FAIL     36 s  fails as it must
   mutant-proofs: global_output
     global_output_any_vc               FAIL      2 s  fails as it must
     global_output_vc_limited           PASS      2 s  proved
   mutant-proofs: tile_enable
     tile_enable_tile_reset             PASS      2 s  proved
     tile_enable_tile_reset_direct      FAIL      3 s  fails as it must
   mutant-proofs: PASS on .../d4/src/rtl

Every task that must fail fails at the check that it aims at, within 7 steps, except ``free_credits``, whose
lane check fails at step 79. No check's enable is left free in any of the models.

The row credit proof checks, with the lane check, that the credits of each VC of the column never add up to
more than D wherever they are, because the lane check alone is not inductive: without that sum two runs
were stopped undecided after about 20 minutes each. Its reset condition is the specification's minimum in effect (48 ns, about 70
cycles): a core reset of one cycle ends at the spine while the units are still to be reset, so a launch from
the last cycle before the units' reset reaches the row buffer after the input's credits were reset to D. That case was read from the RTL, and no run
checked it.

Not run or not covered
----------------------

- No bench patch was written (``d4/tb_mutant_kills.patch``), since no test from the specification reaches
  these states, and the twelve bench runs were not run again. ``signoff run --only mutants`` was not run again.
- The proofs start from zeros. An input unit's body route register is not reset, so after power-up a body flit
  without a head, which the link rules forbid, takes whatever route the register holds, VC 2 towards a global
  port included.
- ``row_credit`` restates three pieces from the RTL rather than reading them: the reset tree (the spine on the
  synchronized core reset, the units two flops later), the subswitch's credit register (which the subswitch's
  ``row_credit`` task proves), and the top's mapping of row buffer credits to input units (read from
  ``router.sv``). The other columns' credit pins are left free.
- Inside the tile, the wiring of the row buffers to the subswitch and of the subswitch to the column channel
  pins is read from ``router_tile.sv``. A proof of the whole tile from the row inputs to the column channels
  was tried first and stopped after 19 minutes without an answer. It also lacked the row credit condition, so it
  could not have passed.
- The row buffers are proved with their column held constant from the start, where the tile registers its
  strap once. In the tile's first cycle the units are in reset, so the register's start value of 0 is never
  used.
