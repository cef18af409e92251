Top constraints against the limits
==================================

This run held the top's two SDC files (functional and scan shift) to the specification's limits with
sign-off's early check, first on the synthesized netlist and then on the placed DEF. It decided how the
crossings, the scan ports and the drivers are written.

Crossings
---------

The first version bounded each synchronizer input with ``set_max_delay -to`` alone. The ring stop's
synchronizers have a synchronous reset, so the check noted that the bound also covered a path from
``ring_clk`` to ``ring_clk``, a false path inside one clock that the project would have to prove. Each
bound now starts from the other clock (``-from [get_clocks ...]``). The held access fields and the held
read data are bounded from their holding registers to their capturing registers only.

Scan ports in the functional mode
---------------------------------

A second version removed setup on the scan ports in the functional mode by false paths. With the chains
not yet stitched, the path to ``scan_out`` matched nothing, which the exceptions check fails. The scan
ports now carry a delay of 0 in that mode with no exception, which a stitched chain meets with room.

Ports that the limits do not name
---------------------------------

The limits give a driver, a load and port budgets only to the link and ring ports in the functional
mode and to the scan ports in the shift mode. With a driver on every port the check reads:

.. code-block:: text

   fail driver/func: clk, ring_clk, ring_rst_n and 17 more: driven by BUFx4_ASAP7_75t_L, and no [[timing.port]] gives its driver
   fail input_delay/shift: global0_in_flit[0], global0_in_flit[10], global0_in_flit[11] and 921 more: no [[timing.port]] gives input_ns

Without the drivers it reads ``no set_driving_cell for both edges, min and max`` for the same ports,
and without the link and ring port delays in the shift mode the constrained check fails on 1,281
inputs and outputs with no delay. The SDC therefore keeps a driver and a load on every port and the
functional budgets on the link and ring ports in both modes, and these items stay open until the
limits list those ports.

=================  ===========================  ==============================  =================
check              first (netlist, no tile      second (drivers and budgets     final (placed
                   view)                        on named ports only)            DEF)
=================  ===========================  ==============================  =================
constrained        12 of 12                     17 of 19                        19 of 19
exceptions         2 of 2, one false path to    2 of 3                          3 of 3
                   prove
sdc                18 of 23                     15 of 23                        15 of 23
placement (taps)   not applicable               not applicable                  2 of 2
=================  ===========================  ==============================  =================

The first run had no tile view, so paths into the tiles were not judged. The eight sdc items left open
in the final run are the six above for unnamed ports and the two derate items below.

Not checked
-----------

The tile had no typical view yet, so the check ran with its slow view in that place. The derate item
then read the tiles as typical-only (``at least 10% each way``); it needs a run with the typical view.
