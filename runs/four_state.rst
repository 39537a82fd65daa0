Four-state run of the whole design
==================================

The requirements' release checks ask for a short four-state run in Icarus that
shows no unknown control output after reset. ``tb/xprop`` runs ``rme_top`` with
behavioural clock and I/O cell models and a HyperRAM at the pins, from power-up with
quiet inputs to 20 us after the HyperRAM start-up. It checks every control pin and
the handshakes at the unit boundaries of the subsystem, 176 signals or buses in all.
Twenty are at the pins, and 156 are inside, 102 of them in the core domain (see the
testbench's README in ``tb/xprop`` for the lists and the models).

Run
---

Both runs used commit 9d3666c, Icarus 13, one core each, side by side on a machine
shared with other jobs (load average about 17 on 15 cores):

.. code-block:: sh

   make xprop OUT=<build>
   make -C tb/xprop BUILD=<build>/xprop mutant

The clean run printed::

   every reset released at 164.920 us
   HyperRAM start-up ended at 471.240 us: init_failed 0, capture phase 40, latency 10, eye 128
   window of 20.0 us ended at 491.240 us, 308 HyperRAM bursts, 2 Ethernet frames sent, 3595638 signal checks
   PASS tb_rme_top_x

The last domain reset ends at 164.9 us, because the power-on count of 4,096
reference cycles outlasts the PLL lock filter and the clock monitors' 100 us.
The HyperRAM start-up then takes 306 us, 152 us of it the PHY's power-up count of
15,200 hyperram clocks and the rest the 256 training reads, the CR0 read, write and
check, and 48 settle reads. The 308 bursts are exactly those of one sweep, so
training passed on its first try. The engine sent two frames, so ``rgmii_txd`` was
checked while ``rgmii_tx_ctl`` was high.

.. list-table:: Results of commit 9d3666c
   :header-rows: 1

   * - Run
     - Result
     - Simulated
     - Wall clock
   * - ``make xprop``
     - PASS, no signal unknown, no known miss listed
     - 491.24 us
     - 2 min 27 s
   * - ``make -C tb/xprop mutant``
     - the run fails and names ``print_enable`` at 163.980 us, so the target passes
     - 491.24 us
     - 2 min 21 s

The same runs of commits fb81826 (before the census) and ea78e0b (before the
longer names) printed the same lines and took between 2 min 7 s and 2 min 43 s
each, with the load of the machine. The run is under three minutes on one
core, so ``make ci`` runs it (``make xprop``), beside the other checks under ``make
-j4 ci``.

Census of unknown values
------------------------

At the end of the run, 3,215 of the 11,090 signals in the snapshot still held an
unknown bit (memories are not in the snapshot). Nearly all of them are data
registers without a reset in the merge pipelines (1,564) and the decoder lanes
(1,056). Of the 23 with control-like names, 9 kinds::

   census:      1  tb_rme_top_x.dut.prototype.subsystem.directory.entry_state
   census:      1  tb_rme_top_x.dut.prototype.subsystem.directory.swept_state
   census:      1  tb_rme_top_x.dut.prototype.subsystem.download.check_page_busy
   census:      1  tb_rme_top_x.dut.prototype.subsystem.download.entry_state
   census:      1  tb_rme_top_x.dut.prototype.subsystem.download.type_known
   census:      8  tb_rme_top_x.dut.prototype.subsystem.lanes[*].decoder.token.crc_state
   census:      8  tb_rme_top_x.dut.prototype.subsystem.lanes[*].decoder.token.crc_step.crc_byte.state
   census:      1  tb_rme_top_x.dut.prototype.subsystem.scheduler.admission.crc_step.feedback
   census:      1  tb_rme_top_x.dut.prototype.subsystem.scheduler.fetcher.crc_step.feedback

Read from the RTL, none of them is a control register. The directory's
``entry_state`` and ``swept_state`` are fields of the entry read from the directory
RAM, the download engine's ``entry_state`` is loaded with a directory response, and
``check_page_busy`` and ``type_known`` come from the fields of a received frame in
the engine's check state. The rest belong to CRC calculations over data that has
not arrived. No known miss is listed.

The census script was also run on a missing file and on a dump without values, and
printed ``FAIL census`` and exited non-zero in both cases.

Checks seen to fail
-------------------

The mutant target removes the reset of ``print_enable`` from a copy of the register
block in the build folder, and the run then reports::

   error: tb_rme_top_x.dut.prototype.subsystem.print_enable unknown at 163.980 us
   FAIL tb_rme_top_x: 1 signals unknown after reset
   PASS xprop mutant: print_enable without its reset is caught

The pin checks were tried once with a copy of the testbench of commit 7d1b128 in the
build folder, which forced X or Z at 480 us on 15 signals (HyperRAM CS#, the RWDS
output enable, one lane of each link side, TXC, TX_CTL, OE#, the USB data enable,
MDC, one status LED, one lane bit, ``eth_tx_en``, ``eth_rx_dv``, the PHY's CK
enable and ``trace_arm``). The run failed with 22 signals unknown. They were every
forced signal, the signals whose check depends on one of them (``hyperram_ck``,
``hyperram_rwds``, ``rgmii_txd``, ``usb_data``, ``eth_tx_data``), and the
prototype's own names for MDC and the status LEDs.

What the run does not cover
---------------------------

- Only the power-up reset with quiet inputs is run. No download, page, register
  access, trigger, reset of one domain or lost clock takes place, and the
  keep-alive read after 2.6 ms without reads is not reached.
- Data buses are checked only while their valid or enable is high, and no data
  path reads block RAM content in this run, so unknown SRAM content is not followed
  through any data path.
- Icarus takes the else branch of an ``if`` and the default of a ``case`` on an
  unknown condition, so an unknown register inside a unit can still give known
  outputs. The run shows that the listed signals stay known, not that every
  register is.
- Registers without a reset or start value are unknown here. In the device the
  configuration sets every flip-flop, which is not modelled, and the synthesized
  netlist is not run.
- The domain resets are unknown for the first 20 ns, before the first reference
  edge loads the reset controller's hold register, and are checked from the second
  edge on.
- The PLL model has no jitter and never loses lock. ``ODDRX2F`` and ``IDDRX2F``
  ignore RST. The HyperRAM model answers register reads only, with no refresh
  collision and a fixed clock-to-out of 5 ns.
