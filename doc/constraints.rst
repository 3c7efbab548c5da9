Constraints
===========

Each level has one SDC file, ``constraints/rob_top.sdc`` and ``constraints/rob_channel.sdc``, in ps and fF.
Synthesis, the layout flow and sign-off all read the same file. It holds both modes and picks one from the
variable ``SDC_MODE`` (a Tcl global or an environment variable), else from ``SIGNOFF_MODE``, which sign-off
sets for each of its modes, else ``func``. Any other value stops the file with an error.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``scan_mode`` 0, ``scan_enable`` 0, ``scan_clk`` 0
     - every functional clock
   * - ``shift``
     - ``scan_mode`` 1, ``scan_enable`` 1, every functional clock port 0
     - ``scan_clk`` alone, through every ``rob_clock_mux``

The case analysis on the ports does the selection at the clock muxes, so the files name no inner cell or
pin. Synthesis builds each ``rob_clock_mux`` with a consensus term, through which the deselected clock would
still reach the clock network as data, so the deselected clock ports are held at 0 too. At the top, the
``clk_mc`` clocks go to the partitions without a mux. Holding them in shift mode keeps the partitions'
``clk_mc`` pins quiet, where nothing behind them takes a clock in that mode.

Set ``SDC_NO_DRIVERS`` to leave out the port drivers, as you should when you write a partition's timing
views, because a view would otherwise carry the clock port's driver in every arc.

Clocks and margins
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ps)
     - Setup uncertainty (ps)
     - Hold uncertainty (ps)
   * - ``clk_port``
     - 941
     - 28
     - 8
   * - ``clk_mc`` (partition), ``clk_mc0`` to ``clk_mc3`` (top)
     - 1250
     - 35
     - 8
   * - ``clk_ring``
     - 10000
     - 28
     - 8
   * - ``scan_clk``
     - 10000
     - 28
     - 8

Cells and nets are derated by 5% early and late. At the top, ``fakeram7_64x256`` and
``fakeregfile_128x64`` have only a typical view, so their library cells take 10% each way. Every input is
driven by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF.

Port budgets
------------

A budget is the external delay of a port, counted from the mean clock arrival at the registers
(``at_mean_arrival``). Minimum delays are 0.

At the top, the registers that count are the top's own. The top's sign-off reads the partitions through their
timing views, and ``at_mean_arrival`` skips them as macros. Flat timing (``make signoff-own``) sees the
partitions' registers too, so it replaces each reference register that the constraints pick by the top register
nearest the mean arrival of the top's registers on the same clock. Both then judge the top's port paths against
the same edge. A clock that reaches no register of the top keeps its reference behind the partitions' pins.

The ``clk_mcK`` clocks reach no register of the top, so the ``mcK_*`` budgets count from a virtual clock
``clk_mcK_mean`` instead. Its source latency is the mean arrival at the partition's registers, taken 5% early
and 5% late as the derates spread a register's own arrival. Flat timing measures that mean at the registers.
Where the partitions are read through their views (the top's sign-off and the router), it is the arrival at the
partition's ``clk_mc`` pin with the view's internal clock latency, midway between its least and greatest value.

.. list-table:: Top level
   :header-rows: 1

   * - Ports
     - Clock
     - Budget in and out (ps)
   * - ``host_*``
     - ``clk_port``
     - 380
   * - ``wb_*``
     - ``clk_port``
     - 470
   * - ``mcK_*``
     - ``clk_mcK_mean``
     - 560
   * - ``ring_*``
     - ``clk_ring``
     - 5000
   * - every port but clocks and mode pins, in shift mode
     - ``scan_clk``
     - 5000

The partition's budgets follow from the top's:

- ``top_*`` ports are registered on both sides. The path runs from a capture or dispatch register in the
  strip above the partitions, across the strip, to a register behind the partition's pin (and back the same
  way for outputs). Each side gets half of the ``clk_port`` period, 470 ps, so the budget is 470 ps. The top
  side carries the longer wire, and the partition side the pin's buffer and the capture register.
- ``mc_*`` pins lie right under the ``mcK_*`` die pins, so their budget is the top's 560 ps plus the short
  top wire and its port buffer. A ``BUFx4_ASAP7_75t_R`` into 5 fF takes 24 ps at the slow corner with the
  derate, which gives 585 ps.
- ``ring_*`` ports keep 5000 ps, and every port keeps 5000 ps in shift mode.

.. list-table:: Partition
   :header-rows: 1

   * - Ports
     - Clock
     - Budget in and out (ps)
   * - ``top_*``
     - ``clk_port``
     - 470
   * - ``mc_*``
     - ``clk_mc``
     - 585
   * - ``ring_*``
     - ``clk_ring``
     - 5000
   * - every port but clocks and mode pins, in shift mode
     - ``scan_clk``
     - 5000

The partition's limits lock no port, so its sign-off configuration (``signoff/rob_channel.toml``) has to
state these budgets, the driver and the load as its own ``[[timing.port]]`` entries. Without them sign-off
cannot judge the partition's port delays and drivers.

Partitions' scan ends in shift mode
-----------------------------------

The partitions' timing views are written in func mode. There ``scan_in`` has only a bound for setup, so the
views hold it to no clock, and the top's sign-off cannot see the chain hops into the partitions. Where the
partitions are read through their views, the top's shift mode therefore ends each hop at the partition's
``scan_in`` pin with an output delay against the arrival at the partition's ``scan_clk`` pin. For hold it is
moved by the partition's mean latency behind that pin: 215.2 ps at SS and 134.5 ps at FF (run r09). One
figure serves every corner, since one set of constraints is read at all of them. Up to run r12 the slow
figure served, so that the top's repair added the delay on these nets that the fast corner needs and more:
about 80 ps more at FF, which on ``scan_in[5]``'s hop took 22 hold buffers and missed that hop's func-mode
bound of one ``clk_port`` period at SS by 60 ps in flat timing (run r12). Since run r13 the fast figure
serves. The hop's delay and the partition's latency scale alike from FF to SS (1.6 times for the latency),
so the delay that meets 134.5 ps at FF meets 215.2 ps at SS; flat timing checks the hop against the
partition's own flops at each corner. For setup it is 1 ns. The partition reads 118 ps from ``scan_in`` to a flop that its clock
reaches 206 ps after the pin, at SS (run r10), and its own 5 ns budget would leave no room after the die's
5 ns at ``scan_in``. With that budget the layout read -404.8 ps at ``u_channel0/scan_in[2]`` in run r10.

The other end has no delay of its own. The views carry the arc to each ``scan_out`` from the clock pin of
the tree whose flop ends the chain. Up to run r11 two of the four chains ended on ``clk_mc`` flops, whose pin
joins the die's ``clk_mcK`` pin, held at 0 in shift mode, so the hops from them to the die's ``scan_out``
pins were unclocked at the top, and the sign-off's constrained check found 8 unconstrained die pins. Input
delays at the partitions' ``scan_out`` pins closed that check in run r11, but the sign-off's sdc check
refuses an input delay on a pin inside the design, since it would replace the paths that reach it, and so did
the early sign-off that CI runs. Since run r12 the partition's stitch ends every chain on a run of
``clk_port`` or ``clk_ring`` flops (``SCAN_END_TREES`` in the partition's layout settings), whose pins take
``scan_clk`` through the top's muxes in shift mode: three chains end on ``clk_port`` and one on
``clk_ring``, each behind a run of ``clk_mc`` flops and one lockup latch. Each chain so crosses from
``clk_mc`` into the other tree, a crossing that the partition's constraints already bound. No chain passes
between ``clk_port`` and ``clk_ring``, which have no paths and so no exception: in run r12a a chain that did
read -160 ps at SS in func mode, from its lockup latch on ``clk_port`` to a ``clk_ring`` flop.

The partitions are found as cells that are not hierarchical. The layout's timer gives ``is_hierarchical``
as ``false`` and the sign-off's as ``0``, so the constraints accept both. In run r10 they tested for
``false`` alone, and the sign-off never set these delays. Flat timing reads the partitions' netlists, where
these pins are no startpoints or endpoints, and the constraints then set no delay.

Exceptions
----------

Every exception has its reason in a comment right above it. There is no clock group and no blanket false
path.

- Resets. Each reset pin feeds only ``rob_reset_sync`` chains. It has an input delay of 0 on one clock and
  a maximum delay of one period of the fastest clock it is synchronized into (941 ps for ``rst_port_n`` and
  the channel resets, 10000 ps for ``rst_ring_n``), with hold cut.
- Crossings. Each pair of asynchronous clocks with paths between them at that level gets
  ``set_max_delay -ignore_clock_latency`` of the faster clock's period and a hold false path. An exception
  must match paths, so a direction without a crossing gets none.
- Scan ports. In ``func`` mode, once the layout has stitched the chains, ``scan_in`` has a maximum delay
  of one ``clk_port`` period (941 ps) with hold cut, and ``scan_out`` is cut. The chains start on flops of
  every tree and carry nothing while ``scan_enable`` is 0, and the interface leaves ``scan_out``
  unspecified outside shift mode. The equivalence check is the proof of both: it proves the placed
  partition, with ``scan_enable`` held at 0 and ``scan_out`` left out, equal to the RTL, in which
  ``scan_in`` is read by nothing (``make equiv-channel``, run in CI).

- Scan flops' data inputs in shift mode. Hold is dropped on the paths from every register to the D pin of
  every scan flop, found by its library cell (``SDFH*``) at the top and, where flat timing reads the
  partitions' netlists, inside them too, and at the partition's own flops in its file. With ``scan_enable``
  held at 1 a flop takes SI, so D is not sampled, but the kit's ``SDFHx1`` Liberty has a third hold arc on
  D, beside the two conditioned on ``!SE``, which has no condition and is checked in shift mode too. Paths
  from the ports keep their hold check, because the sign-off requires one for every port that is timed
  against a clock, and most data ports reach nothing but D pins in shift mode (475 of the partition's 479
  inputs). Setup at D stays. The proof is the own check ``scan_flop_function``
  (``checks/scan_flop_function.py``), which reads the next-state function of every ``SDFH`` cell of the kit
  at the three corners, ``(!D * !SE) + (!D * !SI) + (SE * !SI)`` for ``SDFHx1``, and evaluates it over every
  input: with SE at 1 it does not depend on D, while with SE at 0 it depends on D and with SE at 1 on SI. It
  also fails if a netlist uses an ``SDFH`` type that no library proves, and flat timing stops in shift mode
  if a register with a scan enable is no ``SDFH`` cell or its SE is not held at 1. ``make
  signoff-bad-inputs`` shows the check failing on a cell whose shift term also needs D low
  (``tests/cases/scan_flop_d_in_shift.lib``).

.. list-table:: Crossings
   :header-rows: 1

   * - Level
     - From
     - To
     - Bound (ps)
     - What crosses
   * - partition
     - ``clk_port``
     - ``clk_mc``
     - 941
     - command and write-data words and write pointers, read pointers of the return and acknowledge FIFOs
   * - partition
     - ``clk_mc``
     - ``clk_port``
     - 941
     - return and acknowledge words and write pointers, read pointers of the command and write-data FIFOs
   * - partition
     - ``clk_mc``
     - ``clk_ring``
     - 1250
     - DROPPED and ATOMICS counters
   * - top
     - ``clk_port``
     - ``clk_ring``
     - 941
     - WB_DROPPED and ERRORS counters

No other pair crosses. At the top the ``clk_mc`` clocks meet other clocks only inside the partitions.
