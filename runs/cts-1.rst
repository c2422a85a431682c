cts-1: clock tree trials on the place-2 database
=================================================

The first tree built by ``make cts`` on the place-2 database (RTL
2e76df9) put the mean ``core_clk`` arrival at the registers at 530 ps at
SS, against the 350 ps insertion limit and the 240 ps that the plan
budgets. Its repair found 2,131 setup violations and did not converge, so
we stopped it and took the tree apart in short trials. Each trial loads the
placed database, runs ``flow/cts_prepare.tcl`` and the tree builder, and
reads the rising clock arrival at every register of each domain at SS with
placement parasitics (no repair). A trial takes about four minutes on four
threads.

Findings
--------

The first path read showed where the time went:

.. code-block:: text

   51.8   51.8 ^ core_clk (in)
  106.5  158.4 ^ u_core_clock_mux.u_clock_mux/Y (AO22x2_ASAP7_75t_R)
   38.6  196.9 ^ delaybuf_29_core_clk/Y (BUFx8_ASAP7_75t_SL)
   ... three more delay buffers, then ten levels of the register tree
   32.5  529.6 ^ clkbuf_leaf_357_core_root_regs/Y (BUFx8_ASAP7_75t_SL)

- The placer had put each root clock mux at the centre of its loads, 100 um
  from its pin, so the port driver and an RVT AO22 each drove a long wire
  (158 ps before the first buffer).
- The builder treats the 57 clock gates as a tree of their own and then
  delays the register tree to match the gated branches (four delay
  buffers, 85 ps). Each RTL gate served up to 768 registers, with three or
  four levels of buffers below it, so a gate saw the clock about 160 ps
  before the registers that launch its enable.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - core_clk mean / min / max (ps)
     - hclk mean
     - noc_clk mean
   * - stock
     - builder defaults, SLVT buffers, M5 wire model
     - 530 / - / -
     - 142
     - -
   * - t1
     - muxes moved to their pins
     - 507 / 468 / 550
     - 145
     - 266
   * - t2
     - t1 with sink clusters of 30 within 20 um
     - 516 / 454 / 563
     - 157
     - 279
   * - t3
     - t2 with ``-balance_levels``
     - same as t2
     - 157
     - 279
   * - t4
     - a root driver buffer inserted before the builder
     - 846 / 469 / 1,235 (the builder did not build below the driver)
     - 188
     - 380
   * - t5
     - root driver added after the builder
     - 585 / 547 / 637 (port and mux still 56 and 69 ps)
     - 152
     - 278
   * - t7
     - t5 with the mux cells marked FIRM in SLVT
     - 450 / 413 / 500
     - 143
     - 242
   * - t8
     - t7 with ``-delay_buffer_derate 0``
     - same as t7
     - 143
     - 242
   * - t9
     - t7 with gates clustered 4 to a buffer within 60 um
     - 424 / 373 / 474
     - 143
     - 242
   * - t11
     - t7 with each gate cloned for every 24 registers
     - 407 / 354 / 466
     - 143
     - 233
   * - t12
     - t11 with ``-no_insertion_delay``
     - 373 / 303 / 444
     - 143
     - 211
   * - t13
     - t11 with gates clustered 10 to a buffer within 40 um
     - 372 / 322 / 428
     - 143
     - 236

With the muxes fixed at the pins, port and mux took 3 and 25 ps instead of
52 and 106. Cloning the gates put them 60 to 100 ps ahead of the mean
instead of 160. The flow now takes t13 (``flow/cts_prepare.tcl``,
``flow/gate_clone.tcl`` and ``CTS_ARGS`` in ``flow/config.mk``).

The same trial with the full ``flow/cts_finish.tcl`` (root drivers, macro
and port taps, ``hclk`` delayed by ten buffers to 362 ps, then design,
setup and hold repair) ended setup repair at +0.02 ps with placement
parasitics after 2,454 moves. Hold repair found 6,998 endpoints, worst
-323 ps on the ``desc_data`` inputs.

Still open
----------

- The mean ``core_clk`` arrival of 372 ps and the spread of 106 ps are over
  the 350 ps and 80 ps limits. Most of it is the builder's binary tree,
  nine levels for 8,244 ungated registers, plus the delay that balances the
  gated branches. A tree of our own above the leaves is the next step.
- The west output registers and ``rsp_credit`` are placed apart from the
  mean on purpose and are listed under ``[[timing.offset]]``.
- These trials ran on the place-2 database (RTL 2e76df9). The release run
  builds the current RTL from a clean checkout.
