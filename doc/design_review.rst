Design review table
===================

The architecture was reviewed before design work by working concrete cases through
it. Each row below gives the case that failed, its severity, the fix that went into
the specification and the test or run that covers it, named by its make target and
its case, scenario or check. A row, or the part of a row, marked not covered says
why. Rows AR-1 to AR-9 come from the first review of the plan, rows PR-1 to PR-4
from a second reading of the plan and the requirements, and rows MR-1 to MR-6 from
the Murphi models of the download protocol and the directory pipeline
(doc/protocol_models.rst), which failed on the text of the specification as it then
stood. Rows RR-1 to RR-8 come from a review of the changed plan (HyperRAM capture and
clocking, download confirmation and refusals, mask chunk links, line block limit, cost
formula and budgets, directory bypasses, link clocking). Rows IR-1 and IR-2 come from
a reading of the RTL against the SRAM macro interface and against the timing of the
spoil path, rows IR-3 and IR-4 from a reading of the line sequencer against the
trigger and top-of-form rules, row IR-5 from the spoil unit testbench, row IR-6
from the HyperRAM closed-eye run, row IR-7 from a reading of the HyperRAM sequencer's
write timing at the longest read round trips, row IR-8 from the top-level scenario
``last_band``, row IR-9 from the full run of paint_order and row IR-10 from a
reading of the line sequencer's dropped triggers against the rule that a spoiled page
is never partly printed without its flag, row IR-11 from the top-level capture phase
drift runs, row IR-12 from the object stream under the whole dense page, and rows
IR-13 to IR-16 from the HyperRAM error injection and the top-level budget and
ten-report scenarios. Rows
RR2-1 to RR2-6 come
from a review of the plan as changed after commit 6aa5dd5 (finish figure, arbiter
hold, serial band fetcher, capture phase tracking, link reset sequence, line
sequencer wait and link side regions). No fault was found in the link side regions.
Rows SR-1 to SR-5 come from a review of the plan for spot-color knockout groups
against the specification and RTL of release 1.1. Each names the unit tests, the
top-level scenarios and the full runs that cover it, with the results of the release
run of 84d4040 (run record Release 2.0 run on commit 84d4040) and of earlier runs
where they exist.

Rows HR-1 to HR-5 come from a review of the plan for release 2.1 (the HyperRAM read
end, the model's refusal order and the host software) against the release 2.0
documents and RTL. Their covers name the commit on which each run was made. None of
them has yet been run in a release run.

Rows TR-1 to TR-8 come from top-level simulations of commit f9b8c47 driven only at the
pins of ``rme_top``, with the documents as the reference. Each was mended in the RTL
and has a test that failed on f9b8c47 and passes on commit 2232eb7, whose ``.ci/run``
ran every test named in the covers.

Rows RC-1 to RC-5 come from a review of the changed reset-crossing plan (each FIFO
side and pulse synchronizer reset by its own domain only, the closing request ahead
of every domain reset, the busy flag and echo handshake, the pulse count with its
held pulses, and ``make reset-domains``) against the requirements, on commit
2232eb7. No fault was found in these cases: a hyperram reset requested during a
128-word download burst, an eth_rx reset with RXC stopped, resets of both sides of
a FIFO together, a second reset before the first handshake ends, a core reset during
a link reset, power-up, a reset requested while another domain's closing request is
up, and the level handshake of the link FIFO with both sides reset together. RC-1
was there before the change too, because the divider reset and the hyperram hold
rose in the same ref clock.

Row TR-9 comes from top-level simulations of commit fe57c6d driven only at the pins
of ``rme_top``, which also found the faults of RC-1 and RC-5 again. Each of RC-1 to
RC-5 and TR-9 is mended in the RTL and has a test in CI that failed on fe57c6d and
passes on the mend.

Row RC-6 comes from top-level simulations of commit afac201 driven only at the pins
of ``rme_top``. It is a case of RC-3 that the first mend left open. Rows RC-7 to RC-9
come from a review of its mend (commit 4fc8321) against the requirements. The review
ran the controller with the directory and the register block at core resets 0 to
200 ns after the find in 1 ns steps, with drifting clocks, aligned clocks and a
late-resolving first stage, hyperram resets 0 to 400 ns after the find, power-up with
random directory RAM and the level set, and the directory alone at 736 timings of
clear and reset. Every entry was free after each release. It also read every other
crossing, pulse synchronizer and port for an event taken before its effect can
survive the consumer's reset (download acknowledges, register reset requests, trace
arm and force, doubled latency, the link sides' closing, flush and frame count, every
FIFO, the level and Gray-count crossings, the reset controller, and the directory's
other users) and found none. A hyperram reset within about 65 ns of the find, before
the start-up's CR0 write, makes the next start-up report the loss a second time.
Rows RC-10 to RC-16 come from a second review, of commits 4fc8321 and 1a5eaf9, with a
bench of the controller, the directory, the status event logic, the transmitter and
the register block that swept the core reset 0.5 to 160.5 ns after the pulse edge in
1 ns steps and near the end of the clear.

The model unit tests are run by ctest (``make model-test``), and the Murphi models
and their variants by ``make model`` (outside CI). Every unit testbench named below
runs in CI through ``make unit-tests``, and the top-level scenarios through
``make -C tb/top ci``, except the full-size runs of ``make -C tb/top full``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AR-1
     - Four layers of 256-pixel masked objects need about 3,456 short reads a band if
       every lane fetches its own codes and masks. At 19 clocks of overhead a read this
       is longer than the 1,084.7 us band, yet a byte-based check admits the page.
     - critical
     - One band fetcher reads each placement's tile-row header once and the band's
       lines of all colors in one contiguous read, and reads each mask chunk once.
     - The top-level full run of masked256 (``make -C tb/top full_masked256``, 2,048
       lines at 7,375 lines a second, outside CI), which fails on a late line and on a
       band over its finish figure. It passed on commits f263297, 6aa5dd5 and 5573163
       (runs/toptb_full.rst, runs/scheduler_serial_ooc.rst) with HyperRAM busy at most
       41.6% of the band period. The busy figure is printed, not checked. In CI the
       scheduler testbench's case masked256_timed checks every band's finish against
       its figure on 16 lines of the case.
   * - AR-2
     - Fourteen full-width flat layers need few bytes but 57,344 lane cycles against a
       54,237-cycle band, so a byte-based admission lets in a page that spoils.
     - major
     - The page header gives reads, bytes, busiest lane cycles and placements per
       band, and admission checks each against its budget. The walker recounts and
       spoils on a difference.
     - The scheduler testbench (``make -C tb/scheduler test``) on the RTL. Case
       budget_limit admits and prints pages built at the lane-cycle, placement and
       byte limits. Cases budget_table_at_limit and budget_table_over set one band's
       table entry to each of the six budgets and one past it, and each page over is
       refused with its reason. Case budget_difference spoils with reason 4. The
       burst, clock and finish limits are reached through edited tables only. In the
       model, the cases budget_limit and budget_over (pages at and just over five
       budgets, checked by ctest) and the unit tests admission_at_and_over_each_budget,
       admission_lane_cycles_built_page and admission_placements_built_page.
   * - AR-3
     - A headline painted over a panel but starting ten lines higher is knocked out
       by the panel when placements are ordered by first line.
     - major
     - Every placement has a paint order, and each band's list is kept in paint order.
     - The scheduler testbench's cases paint_order (4,096 lines) and
       paint_order_timed, which compare every lane's words with the band's placements
       in paint order, and the model unit tests review_overlap_headline_stays_visible,
       paint_order_beats_list_position, paint_order_tie_in_list_order and
       placement_list_sorted_by_band_then_paint_order. The top-level full run of
       paint_order (8,192 lines) matched every line of both sides on a clean
       checkout of commit 6aa5dd5 (runs/toptb_full.rst), outside CI. It has not been
       run on the later design.
   * - AR-4
     - A one-line last band leaves the next page's first band a merge window shorter
       than its decode time.
     - major
     - Pages are whole bands, and the page builder pads the last band with blank lines.
     - Top-level scenario ``back_to_back`` (case ``back_to_back``): a 17-line page,
       padded to three bands, then a page with four full-width layers whose
       top-of-form falls between the first page's last trigger and the next. Both
       pages print clean.
   * - AR-5
     - In silicon, a 1.28 us line read, 13.65 us of payload and a 3.3 us framing
       allowance exceed the 16.95 us line period.
     - major
     - A side starts its frame as soon as its first row is in the FIFO. A frame is
       346 slots (13.84 us).
     - The top-level testbench fails a line whose silicon time is over 16.95 us, in
       every scenario and full run. The largest measured is 14.064 us
       (runs/toptb_full.rst). The link side testbench (``make -C tb/link sim``) fails
       a frame that starts more than 16 link clocks after its first row, and a line
       whose silicon time is over 15.67 us (the line period less the 1.28 us line
       read).
   * - AR-6
     - A FIFO flush mid-frame makes the reader take the next frame's start as the rest
       of the cut frame, and a link reset mid-line shifts every later frame.
     - major
     - The first word of every frame and line is marked. A flush reaches the other
       side as an abort, and the reader restarts only at a marked word.
     - The MAC testbench (``make -C tb/ethernet test``), phase RXC stop: RXC stops
       mid-frame with a backlog and a partial read, and a frame that starts in the
       first eth_rx clock after the release is received whole. Its receive check
       fails on a first-word mark inside a frame without a flush. The link side
       testbench (``make -C tb/link sim``) resets the link domain mid-frame, late in
       the frame, at its start and between frames, checks both core-side ports closed
       at every core edge of the reset, and offers the next line during the reset and
       in the first core clock after it, which must follow the abort frame. The
       top-level scenarios reset_eth_rx (reset while a frame is on the wire, download
       completed by replay), reset_link_left and reset_link_right (cut line, abort
       frame with page 0, line 0 and count 0, spoil with reason 7 from the next line).
       The top-level scenario ``link_reset_rows`` (``make -C tb/top ci``) resets
       link_left twice with all 256 transfers of line 3 in the side's FIFO, and
       prints the page clean after each reset. With the frame still on the wire at
       the link reset, the left frame is cut, the abort frame follows, the right side
       sends line 3 whole, the page is spoiled with reason 7 from line 4 and
       LINES_SENT rises by 15. With the ports closed 73 ns before the frame's end and
       the link reset 35 ns after it, line 3 leaves whole on both sides, the page is
       spoiled with reason 7 from line 4 and LINES_SENT rises by 16 (commit
       bb8856b). Before that commit the close masked the side's ``line_sent`` and a
       link reset cleared the side's count of frames sent, so the whole frame was
       not counted and LINES_SENT rose by 15 (a known miss, commit 8d264ea). The
       link side testbench (``make -C tb/link test``, seeds 1 to 9 of both sides)
       resets the link domain 0 to 5 link clocks after the serializers take the
       last nibble of a frame that the close caught, and requires its
       ``line_sent`` during the close. With the mask or the old FIFO put back it
       fails with ``0 line_sent pulses in the close for a frame that left whole,
       expected 1``. Its reset late in a frame must give either the whole frame
       with one ``line_sent`` or a cut frame without one. Until commit 32320b7 the
       framer registered its count one link clock after the serializers took the
       last nibble, so a reset in that clock left a whole frame uncounted, and the
       reset in the first clock failed as above on every seed. The framer now
       counts at that edge (run record Link reset late in a frame). A reset just
       before the edge still sends a whole frame uncounted if the last nibble is
       1111 on all six lanes.
   * - AR-7
     - Pulsing RESET# with the hyperram domain reset stops self-refresh while the
       directory still shows every object resident.
     - major
     - RESET# is driven at power-up and after a loss of lock of the upper-left PLL
       only, never at a hyperram reset. The controller detects a device reset from
       its configuration register and then frees every entry and page.
     - The top-level scenario reset_hyperram: the page is spoiled with reason 3 from
       a band start and then prints clean again from the retained objects. The
       HyperRAM testbench (``make -C tb/hyperram sim``) reports one device reset at
       power-up and one after a device reset, reports none after a hyperram reset
       alone, and serves a request held through that reset and one presented in the
       first core clock after it without an error. The scheduler testbench's case
       array_lost (a device reset during a fetch, spoiled with reason 3, pins kept out
       of the cleared directory) and the download testbench's case device_reset
       (no frame taken while the directory clears).
   * - AR-8
     - After a core reset the expected sequence number restarts while the host holds
       later frames, and the directory sweep can free an object that a new frame has
       just written.
     - major
     - After a core reset the engine reports it and accepts only a session start. The
       receive FIFO and the scheduler stay not ready until the sweep ends.
     - The download testbench (``make -C tb/download test``), case core_reset: core
       reset mid-download, a session start offered during the reset and in the first
       clock after it, taken only after the 2,048-clock sweep, every port closed
       during the reset, and a resident object kept with no pins. Case
       stale_session_start replays the Murphi counterexample of row MR-3 on the RTL.
       The top-level scenario reset_core: session restart, abort frames on both sides
       and a clean reprint.
   * - AR-9
     - Admission finds an object resident early in its scan and a rewrite of it is
       accepted before the page pins it, so the page prints a mix of versions.
     - major
     - Admission checks and pins each object in one read-modify-write, and a write to
       a pinned object is refused.
     - Partly. The download Murphi model (``make model``, model download) interleaves
       an admission scan with writes and asserts that no write reaches a pinned
       object. On the RTL the directory testbench (``make -C tb/directory test``)
       refuses an object start in the clock right behind a check and pin (case
       back_to_back) and of an entry at the pin limit (case pin_limit). Not covered:
       a rewrite timed into a running admission scan of the subsystem. Planned in the
       top-level testbench.
   * - PR-1
     - Each of a side's six FIFOs has its own pointer synchronizer, so one lane can
       start a slot later than the other five and the receiver assembles words from
       different positions. Simulation resolves all synchronizers together and hides
       it.
     - major
     - The six lane RAMs of a side share one write and one read pointer, so one frame
       controller starts all six lanes on the same slot.
     - The link side testbench (``make -C tb/link sim``) is built with a synchronizer
       that resolves every changed bit a random clock late, and it fails when the six
       lanes do not start a frame on the same bit ("lanes started a frame on
       different bits").
   * - PR-2
     - An object rewrite is acknowledged and marked resident while its last HyperRAM
       writes are still queued. A hyperram reset then loses them, and later pages
       print a mix of versions with every CRC-8 valid.
     - major
     - A frame is acknowledged only when its writes and those of every frame before
       it are confirmed. Up to four frames' writes are in flight (the write window),
       and an object end, like every frame that changes the directory or draws a
       reply, is processed only with no write in flight. A write error stops the
       confirmations, and once the window is empty the sequence is rewound to that
       frame with one replay request. (The first fix took one frame at a time, which
       held idle downloads to 75.1 MB/s.)
     - The download testbench (``make -C tb/download test``) checks every queued
       acknowledge and replay request against the confirmed writes and every object
       end against the writes in flight. Case write_error: write errors on either
       burst leave the sequence at that frame and request replay, and a failed object
       write leaves the object loading. Cases full_window, window_error (a failed
       burst behind a confirmed frame with two frames and the object end behind it),
       window_replay (a lost frame with three frames in flight), window_error_edge,
       window_core_reset and window_rate. The top-level scenario
       reset_hyperram_download resets the hyperram domain during the last write burst
       of an object whose object end is already on the wire. The array then matches
       the case's image and the page that places the object prints clean. The
       download Murphi model, with a window of two frames, asserts that acknowledged
       data is in HyperRAM and that an object end finds its data whole, and its
       variant download_end_in_window, which lets an object end into the window,
       fails that assertion. The top-level scenario idle_stream measures the idle
       rate against 95% of the wire.
   * - PR-3
     - A frame refused because its object is pinned either lets the rest of the
       object in, or blocks the sequence until the page prints, which can deadlock
       with a host that starts the press only after the next page has loaded.
     - major
     - A refused frame consumes its sequence number and is answered with a refused
       frame. A refused object start leaves the object resident and whole, and its
       data frames are refused as not loading.
     - The download Murphi model (``make model``, model download). The model unit
       tests refusals_consume_sequence_and_change_nothing and
       refused_object_start_keeps_resident_copy. The download testbench's cases
       refusals and rewrite_pinned, in which a refused rewrite of a pinned object
       leaves the old copy whole. The ``Host`` unit test
       refused_frame_repeats_its_object repeats a refused object once the object is
       released.
   * - PR-4
     - A corrupted length in a tile-row header selects the codes of another line. Every
       CRC-8 is valid, so the wrong lines print unflagged.
     - major
     - Every tile-row header carries a CRC-32 and its lengths must add up to the tile
       row's length. The fetcher checks both before it uses a length.
     - The model unit tests code7_zero_lengths_select_other_line_crc_stale,
       code7_zero_lengths_select_other_line_crc_rewritten and
       code7_row_length_does_not_add_up, the case corrupt_7_length (checked by ctest
       for code 7 from line 16), and the scheduler testbench's cases corrupt_7_length
       and deferred_spoil on the RTL.
   * - MR-1
     - Two updates of one directory entry in consecutive cycles: the second one's RAM
       read falls in the cycle of the first one's write, returns undefined data, and
       the single bypass from the write stage no longer holds that write.
     - major
     - A second bypass holds the previous cycle's write.
     - The directory pipeline Murphi model (``make model``), with the one-bypass
       variant directory_pipeline_as_specified and the variant without bypasses
       failing as expected. Both counterexamples are directed cases of the directory
       testbench (``make -C tb/directory test``), read_meets_write and back_to_back.
   * - MR-2
     - A refused frame is lost on the way to the host. The acknowledge that covers it
       looks the same as for an accepted frame, so the host never learns of the
       refusal.
     - major
     - Every acknowledge carries the session's count of refused frames, and a host that
       has seen fewer repeats the frames it covers.
     - The download Murphi model, with the variant download_refusal_as_specified
       (no count) failing as expected, and the ``Host`` unit test
       lost_refusals_found_by_the_acknowledge_count, in which refused frames that never
       reach the host are found from the count and repeated.
   * - MR-3
     - A session start is resent, a core reset happens, and the late copy starts the
       session again after the engine has processed later frames, which are then
       processed twice.
     - major
     - The host sends nothing else of a session until its session start is
       acknowledged.
     - The download Murphi model, with the variant download_session_as_specified
       (without the rule) failing as expected. The ``Host`` unit tests
       session_start_goes_alone_until_acknowledged and
       session_start_waits_again_after_restart. The download testbench's case
       stale_session_start, in which a late session start copy after a core reset
       changes nothing.
   * - MR-4
     - Page data accepted during the release pass of a page changes its placement list
       while the pins are being released, so one object is released twice and another
       stays pinned.
     - major
     - Page data is refused as page busy from the moment a page is queued until its
       release pass has ended.
     - The download Murphi model, with the variant download_page_busy_as_specified
       (refused only while queued or printing) failing as expected. The download
       testbench's case page_busy_release checks on the RTL that page data is refused
       while the busy range of a page in its release pass is set and taken after it
       clears. The scheduler testbench checks each page's busy range from its queueing
       to its page-done, and its hold through the release pass is checked only in the
       Murphi model.
   * - MR-5
     - With admission issuing a directory request every clock, fixed priority starves
       the band fetcher's lookup without bound.
     - minor
     - The download engine issues at most one request every 3 clocks and admission at
       most one every 2, so a lookup waits at most 3 clocks.
     - The directory pipeline Murphi model, with the variant
       directory_pipeline_admission_every_cycle failing its wait bound as expected.
       The directory testbench's case spaced fails when the fetcher waits more than 3
       clocks under random traffic with the download and admission gaps.
   * - MR-6
     - A page places one object more than 8,191 times, never gets all its pins and is
       retried for ever.
     - minor
     - A page places one object at most 4,095 times, and a page that meets the pin
       limit is refused as a bad page.
     - The model unit test admission_refuses_object_not_resident (an object at
       8,191 pins refuses the page as bad, one at 8,190 admits it). On the RTL the
       scheduler testbench's case pin_limit (refused with reason 13 at that record)
       and the directory testbench's case pin_limit (a pin at the limit refused).
       Not covered: the page builder does not check the rule of at most 4,095
       placements of one object, which the host must keep.
   * - RR-1
     - The HyperRAM PHY in bank 7 and the left link side in bank 6 both take the
       left ECLK0, and a CLKDIVF must sit at the index of its edge clock, so the pin
       plan does not pack: bank 6 ECLK0 cannot reach CLKDIV0.
     - critical
     - The bank 6 edge clock enters through an ECLKBRIDGECS, which moves it to ECLK1
       and CLKDIV1.
     - The CI pack of the whole design (``make pack``), which fails if nextpnr cannot
       pack the edge clocks of the three geared banks. The first place and route of
       the whole design put bank 6 on ECLK1 and banks 7 and 3 on ECLK0
       (runs/full_pnr_first.rst).
   * - RR-2
     - A page within every budget is late: 24 masked 256-pixel placements of literal
       code, painted first, take 42,939 HyperRAM clocks of reads before the 9
       full-width placements behind them reach the lanes, which then need 43,920
       cycles, so lane 7 finishes at 66,533 cycles against a 54,237-cycle band.
     - major
     - Fixed. The page builder computes a per-band finish figure (reads in
       fetch order, waits for headers and lane room, a lane waiting for its own line)
       and admission refuses a band over 54,000 cycles with reason 14. The scheduler
       measures every band's finish against its figure and counts overruns in
       FINISH_OVERRUN. The HyperRAM arbiter lets a download write or an admission
       read start only while the fetcher and walker have been quiet for 64 cycles
       (a wait for lane room, between bands or idle), with one such burst in flight
       while a page is under admission, admitted or fetched. The bursts let in while
       the engine was idle drain before admission's first read, and the figure adds
       one burst (531 HyperRAM clocks) at the band start, ahead
       of the first placement and at each wait for lane room. The masked design case
       and every budget page stay within the limit, the page at the clock budget
       being a new 195-placement page because the former one is now over it.
     - ``late_band`` and ``starved_lane`` cases (model and scheduler testbench), the
       six timed scenarios of the scheduler testbench and every top-level scenario
       (no band over its figure), the model unit test
       finish_figure_counts_other_ports_bursts, and the
       arbiter testbench ``tb_arbiter`` (``make -C tb/hyperram arbiter``, fails on the
       former fixed priority and on a
       hold that does not drain). The streaming scenarios (``pause_stream``,
       ``rxc_short``, ``rxc_long``, ``link_lost`` and
       ``medium_pause_dense``) download during the page's fetch with no band over its
       figure (smallest margins 2,078 cycles in the short case and 17,753 under dense),
       and they check at every band start that at most two bursts of ports 1 and 2 are
       in flight and that they complete within the one burst that the figure counts.
       Downloads while a page prints reach 85.0 MB/s under dense's first 64 lines,
       above the specification's 66.5 MB/s floor (RR2-3). The full cases on commit
       bc92983 kept every band of dense, masked256 and mask_edges within its figure,
       and paint_order failed on the finish monitor's pairing, not on the figure
       (IR-9, fixed). Since then every top-level scenario without a spoiled page
       checks that every band is measured against its own figure, and
       ``paint_order_paced`` (scheduler) and ``paint_order_216`` (top level) measure
       every band of their pages (runs/finish_monitor.rst).
   * - RR-3
     - A host that lost a refused frame repeats every frame that each later
       acknowledge covers, for ever, because its refused count never catches up.
     - major
     - When the host schedules the repeat it takes the acknowledge's count.
     - The download Murphi model (make model) asserts that every repeat caused by an
       acknowledge covers a refused frame still in the host's window. The variant
       download_ack_count_kept, without the rule, fails that assertion as expected.
       The ``Host`` unit test repeat_not_repeated_for_an_old_count: after a lost
       refused frame, the repeats acknowledged with the same count are not repeated
       again.
   * - RR-4
     - The HyperRAM read margin of 940 ps is measured to the middle of the RWDS
       transition. Measured to the eye edge it is 0.14 ns, and -0.26 ns after the
       assumed 0.4 ns of drift, because training runs only at start-up.
     - major
     - The budget script measures to the eye edge. The controller tracks the capture
       phase on every read with a phase detector on the RWDS slot half a beat from
       the captured one, moves the delay tap at idle points and hops to the other
       slot at either end of the taps. The tracked DQ margin is 305 ps through the
       drift (250 ps at least over 0 to 250 ps of duty-cycle distortion), by the
       budget script on commit 56661dc. A keep-alive read after a stretch without
       reads and the hop rules of rows RR2-1 and RR2-4 followed on commit 58b0d0b.
     - The drift runs of ``make -C tb/hyperram drift`` (part of ``test``): the device
       model's output delay drifts by 400 ps, and four runs read every word with
       tracking, two of them through a slot hop. The same runs with ``TRACKING`` = 0
       lose words and are checked to fail (5,270 to 10,369 words on 58b0d0b). The
       writes-only drift run reads every word and fails without the keep-alive. The
       budget script
       (tb/hyperram/capture_budget.py, run by ``make -C tb/hyperram sim``) fails on a
       tracked margin of zero or less.
   * - RR-5
     - DQ and RWDS need IDDRX2F and ODDRX2F on one pin, which nextpnr 0.11 packs with
       a warning that the mode is unofficial and unsupported. Nothing in the project
       checks that this read path works in the device.
     - major
     - Kept, with the reason written down: the DQS group cells would replace the
       trained and tracked capture with a strobe capture that has no simulation
       model and an unconfirmed DLL range at 100 MHz, and single-rate gearing cannot
       reach the whole beat. The warning is still there in every pack. The I/O logic
       mode (``ODDRXN`` with both X2 sub-modes set) and what stays unchecked are
       listed in the HyperRAM controller and PHY document.
     - Not covered, because no board is at hand. The read path in the device needs a
       board check (a phase sweep and a warm-up read), which has not been done. The
       pack of the whole design shows the warning once (CI pack on commit e3a6e94).
   * - RR-6
     - A register reset of a link side ran the edge clock start-up again, which
       stopped the forwarded clock lane while the side was held and for 0.64 us
       after, against the head link plan.
     - major
     - The start-up sequences run at power-up and after a loss of lock only. A
       register reset releases the link logic alone.
     - The link testbench's clock_lane run (``make -C tb/link clock_lane``) times
       every edge of both clock lane pads, through the reset controller, the serializers and models of the
       edge clock cells, across a register reset of each domain, and fails on a gap
       or on STOP or the divider reset rising. The top-level testbench checks every
       link clock period in every scenario and fails on a link edge clock start-up
       after power-up.
   * - RR-7
     - The masked design case's worst band is where one row of stacked objects ends
       and the next starts: 256 placements, 775 bursts, 118,800 bytes and 74,125
       clocks (68.3% of the band). It fits the raised budgets with 9% to spare but
       uses the whole placement budget.
     - minor
     - The placement budget stays at 256, and the specification states that the
       masked design case uses all of it.
     - Top-level scenario ``masked256_worst`` (case ``masked256_worst``): band 1 holds
       256 masked placements and 775 bursts. With the model's compression it needs
       80,212 bytes and 54,831 clocks (50.5%), and it prints clean with no band over
       its finish figure. The case is also checked by ctest against its committed
       summary.
   * - RR-8
     - A 4,032-byte line block leaves 5 words of a lane's 1,018-word code buffer, so a
       mask line of 24 bytes or more makes the segment overflow and stalls the lanes
       behind it.
     - minor
     - The whole segment (descriptor, mask line and line block) is limited to 1,018
       words, and a longer one is corrupt with code 7.
     - The scheduler testbench (``make -C tb/scheduler test``) on the RTL: cases
       segment_at_limit (a segment of exactly 1,018 words prints clean), long_segment
       and corrupt_7_segment (1,019 words, reported with code 7 against its line and
       the page spoiled from that band). The model's renderer reports the same code,
       its page builder refuses to build a longer segment, and ctest checks the case
       corrupt_7_segment for code 7 from line 16.
   * - IR-1
     - The line sequencer's side ports and the walker's merge of continuing
       placements use SRAM read data in clocks after the one that follows the read.
       The block RAM holds its output, but the macro interface does not promise it,
       so a silicon build could send wrong words to a link side or write wrong
       entries into a band's placement list.
     - major
     - A side port reads its waiting head word again in every clock, and the walker
       registers each continuing placement in the clock after its read. No other
       SRAM user in the subsystem relies on held data.
     - The wrappers' simulation define RME_SRAM_SCRAMBLE_IDLE, set in the Makefile of
       every unit testbench with an SRAM and of the top-level testbench, turns read
       data to noise after every clock without a read, so the band store testbench
       (``make -C tb/bandstore test``), the scheduler testbench and the top-level
       testbench fail on a user of held data. With it the old side port failed the
       band store testbench and the old walker 22 of 30 scheduler cases, when the fix
       went in (commit c97866e). That mutation is not rerun.
   * - IR-2
     - A lane can report a corrupt tile only one clock before its band end marker.
       With several reports waiting, the spoil path through the scheduler is longer
       than the hand-over path through the merge units, so the sequencer could take
       the band for sending before the spoil arrives and send it unflagged.
     - major
     - The line sequencer takes a band 16 clocks after the last merge unit hands it
       over, which covers the longest spoil path with up to ten reports waiting.
     - The spoil unit testbench (``make -C tb/spoil test``, scenarios
       ten_in_one_clock and sweep) raises eight lane reports, the fetcher's spoil and
       a HyperRAM error in one clock, one clock before the band end, and measures the
       spoil at the sequencer's input 12 clocks later against a bound of 22. The
       top-level testbench fails a band handed over less than 22 clocks after its
       last end marker, and measured exactly 22 for all 111 bands of ``make -C tb/top
       ci`` (commit e7b37ae). The decoder testbench (``make -C
       tb/decoder test``, case corrupt_last) and the top-level testbench check that
       every report comes before its band end marker, and the top-level testbench
       checks that no spoil reaches the sequencer after its band was taken. The
       top-level scenario ``last_band`` raises eight lane reports in one clock, the
       nearest 3 clocks before its lane's end marker, and its spoil reaches the
       sequencer 11 clocks after them (commit 3899a1d). The top-level scenario
       ``reports_with_fetch_spoil`` (``make -C tb/top ci``) adds the fetcher's spoil
       of the same band, with reason 3 and no report, written into the fetcher's
       output registers in the clock of the eight lane reports. The spoil reaches the
       sequencer's input 12 clocks after the nine reports (n + 3), every line and the
       corrupt report match the model, and the page keeps the fetcher's reason 3 in
       its page-done frame and LAST_PAGE, which the specification now requires
       because the spoil unit applies a waiting fetcher spoil ahead of the lane
       reports (Resets of one domain and spoiled pages, Spoiled pages). The run was a
       known miss while the testbench expected the corrupt tile's reason 1 (commit
       526f391) and passes with commit 7aff9f3. With the injected reason changed to 4
       in a copy of the scenario it fails on the page-done frame and LAST_PAGE. Not covered at
       the top level: the tenth source, the HyperRAM array-lost spoil, which only a
       device reset raises and which frees the directory, and a fetcher spoil from a
       HyperRAM read that fails in that clock. ``ten_reports`` tries with the HyperRAM
       model's error injection and is a listed known miss (row IR-15). A page's last
       band is row IR-5.
   * - IR-3
     - After a burst of triggers, the line sequencer timed only the line in flight
       and one held line. The lines of a third and fourth waiting trigger had no
       timer, so MAX_LATENCY read 25.12 us where the receivers measured 36.28 us.
     - minor
     - Every line the sequencer holds, up to four, has its own saturating counter
       from its trigger, and MAX_LATENCY takes the largest of any sent line.
     - The band store testbench (tb/bandstore, four lines waiting) compares
       MAX_LATENCY with its own measurement after four triggers 30 clocks apart, and
       the top-level scenario ``trigger_burst`` compares it with the receivers.
   * - IR-4
     - The specification ignored a top-of-form while a page still had lines to send,
       but the line sequencer starts the next page once the printing page has had its
       last trigger. On a press with no gap between sheets, the wording would skip a
       whole sheet whenever the top-of-form came while the last line was still sent.
     - minor
     - The specification now follows the design. A top-of-form is ignored only
       before the printing page's last trigger.
     - The band store testbench (tb/bandstore) sends a top-of-form during a page,
       which must be ignored, and the next page's top-of-form 200 clocks after the
       last trigger, while the last line is still being sent, which must start that
       page.
   * - IR-5
     - The scheduler sends a spoil only for the page it is merging, and a page stops
       being merged 2 clocks after its last end marker. A spoil that is still behind
       other waiting reports then is never sent, and the last band is printed without
       the flag. Two lane reports raised one clock before the page's last end marker,
       or one behind the fetcher's spoil of the next page, are enough. A lane's
       first report and the fetcher's report for the other page in one clock write the
       same status registers, and the fetcher's report is lost.
     - major
     - The merging page stays in the spoil unit until no spoil of it is queued or
       unsent, and a lane's first report waits a clock behind the fetcher's report of
       the other page.
     - The spoil unit testbench (``make -C tb/spoil test``), scenarios last_band_two,
       last_band_ten, last_band_ten_alone, last_band_fetch_next, two_slots and
       reports_two_pages, which failed before the fix and pass after it. The
       top-level scenario ``last_band`` (``make -C tb/top ci``) reaches the first
       part: eight lanes report in one clock on page 1's last band, the nearest
       3 clocks before its lane's end marker, with page 2 queued. With the spoil
       unit before the fix, and the rest of the design of commit 3899a1d, lines 16
       to 23 left without the spoiled flag on both printings and the page-done frame
       and LAST_PAGE said unspoiled (43 errors). With the fix the lines, registers
       and report source match the model, and the run passes. ``reports_with_fetch_spoil``
       prints page 1 of the same case alone with the fetcher's spoil of its last band
       in the clock of the eight lane reports, and lines 16 to 23 leave with the
       spoiled flag and reason 3 (commit 7aff9f3). No top-level scenario gives the fetcher a report
       of the next page in the clock of a lane's first report, so the second part is
       covered at the unit only.
   * - IR-6
     - With the eye closed, the start-up fails three sweeps and sets
       ``status_init_failed``, but a read is then still judged by its RWDS strobe.
       A random strobe passes a word's check one time in four, so 2 of 91 reads on
       seed 1 completed without ``rd_error``, against the status table's rule that
       reads report errors.
     - minor
     - Every read word is marked with an error while ``init_failed`` is set.
     - The closed-eye run (``make -C tb/hyperram closed_eye``), which failed before
       the fix and passes after it.
   * - IR-7
     - At a measured read round trip of 10 or 11 beats the latency flag is sampled in
       clock 7, the clock in which a write at single latency starts driving RWDS. A
       write that the device answers with doubled latency then drives RWDS from clock
       8, six clocks before its preamble clock, inside the latency count. The design
       accepts round trips of 4 to 11 beats, although the budget gives 6 to 8.
     - minor
     - The sequencer starts the RWDS drive from the flag sampled in that same clock,
       so a write at doubled latency drives RWDS from clock 14, one clock before its
       data.
     - The HyperRAM model's check of the host's RWDS drive, in the round-trip runs of
       ``make -C tb/hyperram round_trip`` at 47.0 ns (10 beats) and 52.0 ns (11
       beats). Both failed before the fix, on every write at doubled latency (413 and
       408 writes), and pass after it. Not covered: a slot hop that takes the read
       latency to 12 beats still fails bursts at doubled latency, because the flag
       then arrives in clock 8. ``make -C tb/hyperram hop_past_range`` shows it and
       is kept as a known miss outside ``test``.
   * - IR-8
     - A corrupt report of color 3 in tile column 1 reads 0xC1 in CORRUPT_WHERE and in
       the corrupt status frame, where the status event table and the register table
       give 0x61. The subsystem packed the color at bit 6 instead of bit 5.
     - minor
     - The where word is packed as tile row << 16, line << 8, color << 5 and column,
       in both places.
     - The top-level scenario ``last_band`` (``make -C tb/top ci``), the first with a
       report of a color other than 0, which failed on exactly these three values
       before the fix and passes after it.
   * - IR-9
     - The finish monitor keeps the walker's band starts in an 8-entry queue and drops
       a start when the queue is full. Once the walker is more than eight bands ahead
       of the lanes, as over the 373 empty bands before paint_order's panel, each
       finish is reported with a later band's number and figure and some bands are
       not measured, so an overrun can be reported falsely or missed.
     - major
     - Fixed. The queue is gone. The monitor writes each band's figure at its walk
       done into a 2,048-entry SRAM macro, at the count of bands that the fetcher has
       pushed to the lanes, and reads the entry at the count of bands that every lane
       has ended. The lanes end bands in push order and the fetcher can be little more
       than 1,018 bands ahead, so every finish is paired with the band that ended and
       its own figure. Bands that the fetcher ends with band end words alone after it
       stopped a page are marked in their entry and not measured.
     - The scheduler testbench's pairing check in scenario ``paint_order_paced``
       (``make -C tb/scheduler test``), now required to pass with 512 of 512 bands
       measured. The top-level case ``make -C tb/top paint_order_216`` (outside CI),
       now a normal run that passes with 27 of 27 bands measured and fails on the
       former monitor with 10 of 27. Every top-level scenario without a spoiled page
       or core reset checks the count of bands measured, and every scenario checks
       that a band's entry is written before the band ends
       (runs/finish_monitor.rst). The full run of paint_order has not been repeated.
   * - IR-10
     - A trigger that comes while the line sequencer holds four lines is dropped.
       When it is the page's last trigger, the page ends without a frame that carries
       the last-line flag, so the head receivers never see the page end. When the
       page before still has its last line waiting, the second waiting trigger spoils
       that page instead, and the dropped line's own page is printed with a line
       missing and without the spoiled flag.
     - major
     - A dropped trigger spoils its own page with reason 6 from the dropped line. A
       dropped last line is owed. It takes the first line position that frees, ahead
       of later triggers, and is sent blank with the spoiled and last-line flags, and
       the page-done waits for it.
     - The band store testbench (``make -C tb/bandstore test``), scenarios "dropped
       trigger in the middle of a page", "dropped trigger on the page after the one
       being sent", "dropped last trigger" and "dropped last trigger with the next
       page's first behind it", and its planted faults "dropped last line not owed"
       and "dropped trigger spoils nothing" (``make -C tb/bandstore mutants``). With
       the sequencer of commit 6150407 the second scenario sent page 106 line 3
       without the spoiled flag, and the third and fourth ended page 100 at line 6
       on both sides. The top-level scenarios ``trigger_drop`` (a drop in the middle
       of a spoiled page), ``trigger_drop_middle`` and ``trigger_drop_last``
       (``make -C tb/top ci``).
   * - IR-11
     - On a page with few reads, a capture phase that drifts past the last tap moves
       no further until 8 spaced moves past the end have been voted, and the hop needs
       an open window. In ``drift_sparse`` the delay runs 300 ps past the phase, at
       about 340 times the assumed drift rate, and the next good page's header fails
       its CRC-32, so that page is refused (status event 5, reason 1).
     - minor
     - Open. The drift rate of the run is far outside the assumed figures, and at the
       assumed rate a keep-alive read every 2.6 ms gives the votes (RR2-1). The
       outcome is the same as RR2-1's before its fix.
     - ``make -C tb/top drift_sparse`` (outside CI), a listed known miss that fails on
       exactly that refusal (runs/toptb_drift.rst).
   * - IR-12
     - Under the whole dense page with the object stream, the top-level check of the
       bursts of ports 1 and 2 in flight at the end of a long wait under the hold
       reported 281 core cycles at 10 of 1,974 wait ends, one more than its limit of
       280 (the finish figure's one burst and its data, 531 HyperRAM clocks, and
       14 cycles of FIFO crossings).
     - minor
     - Fixed in the testbench in commit 82899dd, with no change to the RTL. The check
       read the arbiter's count of those bursts in the clock of the wait end. A burst
       that completed in exactly that clock was still in the count (traced at the
       first of the ten), so the check waited for a completion of a later long wait
       and stopped at its limit plus one. It now counts the bursts as they stand
       after that clock. Read from the RTL, a second write taken in the last clock
       of the wait completes at most 272 cycles after the wait end.
     - ``make -C tb/top full_pause_dense`` (outside CI), which failed on exactly these
       10 errors on commit eb30576 and passes on 82899dd with every line matched,
       72.9 MB/s of downloads and the longest completion at 270 cycles.
       ``medium_pause_dense`` with ``+other_limit_cycles=200`` fails the new check
       (runs/long_wait_bound.rst).
   * - RR2-1
     - The phase tracking takes its votes from reads only, and downloads only write.
       While the engine is idle, or an admitted page waits for its top-of-form with
       its first bands merged, no read is made and the assumed 400 ps of drift can build
       up. The first reads then have -95 ps of DQ margin (400 ps at the eye centre,
       less 95 ps of tracking error and 400 ps of drift) with RWDS still correct, so
       no error is flagged. The loop needs up to 20 x 64 = 1,280 net votes (640 words
       at 20 ps taps) to catch up, so the next page's header or records fail their
       CRC-32 and a good page is refused as bad, or the waiting page's next band is
       spoiled as corrupt.
     - major
     - Fixed. After 262,144 clocks (2.6 ms) without a read the sequencer makes a
       keep-alive of 2 settling reads of CR0, only while ``other_open`` is high, so
       it falls between bands, in a long wait or while the engine is idle. The
       assumed drift moves the eye far less than one tap in that time. The finish
       figure counts one keep-alive a band (86 clocks).
     - The writes-only drift run of ``make -C tb/hyperram drift``: only writes while
       the delay drifts 400 ps, then reads, every word right. The same run with
       ``KEEPALIVE_CLOCKS`` = 0 lost 815 words and is checked to fail. The run
       closes ``other_open`` three quarters of the time and checks that every
       keep-alive starts within 4 clocks of it being high.
   * - RR2-2
     - The finish figure counts no time of the phase tracking. A hop holds every
       request for its 48 settling reads, about 12 us or 600 core cycles by the
       start-up figures, and each tap move holds the next burst for about 7 clocks
       (40 to 52 moves in a band's 108,474 clocks at the drift runs' rate, up to
       about 180 cycles). The limit is only 237 cycles below the band period, so a band
       at 54,000 cycles with a hop in its reads takes about 54,600, is counted in
       FINISH_OVERRUN and ends about 360 cycles after the band period. Each line's own
       6,779-cycle deadline absorbs one such band (read from the RTL, not run), but a
       finish within the limit no longer meets the band's deadline as the
       specification states.
     - major
     - Fixed. A hop starts only while ``other_open`` is high, tap moves while
       requests are served are at least 4,096 clocks apart, and the finish figure
       adds 2,374 clocks at every band start: one hop of 48 settling reads (2,064
       clocks), one keep-alive (86) and 28 tap moves (224). The limit stays at
       54,000. Every committed case whose table changed was regenerated, and dense,
       masked256 and the budget pages stay admitted (53,994 and 53,966 cycles for the
       bytes and clock budget pages).
     - The two-way drift run of ``make -C tb/hyperram drift`` closes ``other_open``
       three quarters of the time and checks that every hop starts within 4 clocks
       of it being high. The model unit test ``finish_figure_counts_phase_tracking``
       checks the allowance. At the top level, ``make -C tb/top drift_hop``,
       ``drift_swing`` and ``drift_lane`` (in CI) drift the output delay 400 ps
       across the bytes budget page (band 2 at 53,994 cycles) or the lane cycle
       budget page through a slot hop. They check every line, every band's finish
       figure, each hold against its term of the allowance and the holds in each
       band's window against 2,374 clocks (runs/toptb_drift.rst, commit 2ea6ae7).
       Every busy band met its figure with at least 4,923 cycles left, and the
       largest hold in a band window was 1,378 clocks. The hop that fell due in
       band 2 of the bytes budget page started only after the band had finished. In
       a copy of the RTL without the window term it fell in the band's reads, cost
       it 666 cycles and failed the window check. In ``drift_lane`` the hop fell in
       a long wait for lane room inside band 2 of the lane cycle budget page, which
       finished in 41,692 cycles, as it does without a hop. The finish check did not
       fail with the allowance taken out of the figures in a copy of the case,
       because the bands still finished 3,736 cycles or more under them, so it
       cannot confirm the allowance on these pages. No scheduler scenario drifts
       the capture phase.
   * - RR2-3
     - While a page prints, downloads reach 45.1 MB/s under the first 64 lines of
       dense with HyperRAM 50.6% busy. The requirements leave about 80 MB/s (140 MB/s
       less 60 MB/s of tile reads), and the testbench's floor is 46.5 MB/s. The same
       run gave 64.7 MB/s before the hold (commit 1f7acd1), because writes now start
       only after 64 quiet cycles of the fetcher and walker and only one at a time.
     - major
     - Fixed. Under the hold the arbiter takes a second burst of ports 1 and 2
       behind the one in flight 16 cycles after that one's last command word and the
       last completion, so the next write's data streams in while the previous write
       runs, with one burst on the device and the 531-clock bound of the finish figure
       unchanged. The download engine keeps up to four frames' writes in flight (PR-2),
       so the arbiter always has that second write. The hold is not lifted between
       bands. The specification now derives the dense floor (Download rate): 140 MB/s
       less 72.2 MB/s of dense's tile reads and 1.3 MB/s of holds, 66.5 MB/s. With
       both changes downloads under the first 64 lines of dense reach 85.0 MB/s (45.1
       before, 53.3 with the arbiter change alone), HyperRAM 71.4% busy.
     - ``make -C tb/top medium_pause_dense``, now in ``make -C tb/top ci``, prints the
       rate and the HyperRAM busy fraction against the 66.5 MB/s floor and fails below
       it (it failed at 45.1 and 53.3 MB/s). ``make -C tb/hyperram test`` measures a
       port 0 read's wait behind a stream of writes under the hold (at most 535 clocks,
       529 beyond its own path, limit 531 + 8) and requires the run without the 16
       cycles to fail (545), and checks the hold-on rate (187.8 MB/s against 140). The
       top-level testbench checks at every band start and every end of a long wait that
       at most two bursts of ports 1 and 2 are in flight and complete within 280 cycles
       (237 at most under dense). The whole dense page with the stream
       (``full_pause_dense``) is outside ci.
   * - RR2-4
     - With 20 ps taps the half beat is 125 taps and the taps end at 127. A hop from
       slot 0 at tap 127 settles at slot 1 tap 3, and a drift back of 80 ps hops
       again to slot 0, which settles at tap 124. A temperature swing of 80 ps at that
       phase causes two hops (about 1,200 core cycles of held requests, see RR2-2) in
       each swing, against the HyperRAM document's "at most once for every 2.5 ns of
       drift".
     - minor
     - Mitigated. A hop needs 8 spaced moves past the tap end (at least 32,768
       clocks with the eye past it) and an open window, and it lands by the half beat
       of the start-up sweep where both slots saw the transition. The phase detector
       gives only the sign of the error, so this delays a hop back but adds little
       distance at the assumed drift rate: a slow swing of about 80 ps across the
       overlap at 20 ps taps can still hop once each way. Each hop is counted in the
       finish figure (see RR2-2).
     - Partly. The two-way drift run at 20 ps taps drifts -400 ps and 100 ps back
       and must hop once. A drift back of 120 ps hopped twice, and so did the rule
       without the delay, so the run does not separate the two at 100 ps. At the
       top level, ``make -C tb/top drift_swing`` (in CI) drifts -400 ps across the
       bytes budget page and 120 ps back across the clock budget page, and
       ``drift_two_hops`` (outside CI) 240 ps back. Each checks every line, every
       band's figure and at most one hop in a band. On commit 2ea6ae7 the hop
       settled at tap 7 and the phase did not hop back at 120 ps (nor at 160 ps in
       a tuning run). At 240 ps it hopped back 176 ps after the first hop, in
       another band, with every band within its figure (runs/toptb_drift.rst). A
       swing of 80 ps from a phase that settles at tap 3 was not run at the top
       level. The 8 spaced moves past the tap end need reads: in ``make -C tb/top
       drift_sparse`` (outside CI, a listed known miss) the phase reached tap 127
       on the lane cycle budget page, whose 94 reads did not give the 8 moves, the
       delay ran on for 300 ps, and the next page's header failed its check, so a
       good page was refused. The drift there is about 340 times the assumed rate.
   * - RR2-5
     - The line sequencer counts a page's first band as merged only when it takes the
       band, 16 clocks after the last merge unit hands it over. A first trigger in
       those 16 clocks spoils the whole page with reason 8, although the specification,
       the interface and the resets document spoil only a trigger that arrives before
       the first band is merged.
     - minor
     - Fixed in the documents: the specification (Line timing and spoiled pages), the
       interface's spoil table and the resets document's reason table now say that the
       first band counts as merged when the line sequencer takes it, 16 core clocks
       after its hand-over.
     - The top-level scenario ``first_trigger_window`` (``make -C tb/top ci``, case
       masked256_worst) prints the page twice with its first trigger timed from band
       0's hand-over. Taken 6 clocks after the last merge unit's hand-over and 11
       before the sequencer's take, the trigger spoils the page with reason 8 from
       line 0. Taken in the clock after the take, the page prints clean (commit
       7397098). Not covered: a trigger in the clock of the take itself.
   * - RR2-6
     - The clock and reset plan said that the link closing request ends one ref clock
       before the hold, and the resets document says that it stays up until the hold
       has been applied. The reset controller drops it one ref clock before it
       releases the hold.
     - minor
     - Fixed in the clock and reset plan, which now says that the request ends one ref
       clock before the hold is released.
     - Not covered as to the release. The reset controller testbench
       (``make -C tb/lib reset_controller``) fails a link reset without its closing
       handshake and a request raised while the last acknowledge is high.
   * - SR-1
     - A full-width spot placement (a group of all four colors, color 3 enabled) is
       the last of its band line. If its clears bypassed the lane's slots, its color 3
       slot would retire, the band end marker would go out and its 3,072 clear groups
       would land in the next band. The band would then print the process inks under
       the spot ink, and the next band would lose them, both without the spoiled flag.
       Likewise a third masked placement reuses the first one's mask bank while the
       first still has clears to send, and the first is cleared under the wrong mask.
     - major
     - A cleared color goes through the lane as ordinary tile-line slots flagged as
       clears, one for each tile column, complete at once. The mask bank hold, the
       in-order retire, the band end marker and the finish monitor therefore cover
       every clear (specification, Knockout groups).
     - Top-level scenarios in ``make -C tb/top ci``: ``spot_last`` (a spot placement
       last in its band line, whose clears must land in its own band),
       ``spot_bank_reuse`` (three masked placements in a row, the third reusing the
       first one's mask bank while the first has clears pending), ``spot_corrupt`` (a
       corrupt tile line in a placement with clears), ``spot_reset_core`` and
       ``spot_reset_hyperram`` (each reset with clears in flight). In the release run
       all five passed in ``.ci/run``. The full case
       ``spot_edges`` (``make -C tb/top full_spot_edges``, outside CI) passed on
       commit cf51b98, and in the release run it passed with every line equal to the
       model, 128 of 128 bands measured and a smallest finish margin of 2,945 cycles
       (band 0). The decoder testbench (``make -C tb/decoder test``) covers the same points in the lane alone, in cases
       ``clear_band_last``, ``clear_band_last_stalled``, ``clear_bank_reuse`` and
       ``clear_corrupt``. These passed on commit aaa2bb6, and each fails on its planted
       lane fault (``make -C tb/decoder mutants``, record ``runs/spot_unit_tests.md``).
       Not covered: no run made the lane skip a clear after a corrupt tile line. The
       token decoder's test that kept a failed CRC from cancelling a cleared color was
       never reached and was removed after release 2.0, with an sby proof in ``make
       formal`` that no failed CRC ends a cleared color (record
       ``runs/decoder_clear_guard.md``).
   * - SR-2
     - The plan gave a full-width four-color layer 4,864 lane cycles, where the cost
       formula gives 16 + 4 x 32 x 38 = 4,880. It left the set-up s of a clear slot
       open, so a spot layer that enables one color and clears three, at 4,304 + 96s
       + ceil(disabled / 4) cycles, could not be checked against the budgets. The
       fetcher computes the busiest-lane figure and compares it for equality with the
       budget entry, so a clear term counted by the walker alone would spoil every
       band with a clear.
     - minor
     - The specification fixes s at 6, so a cleared color costs exactly what a decoded
       one costs for each tile column, and its block stays in the disabled term
       (Lane cycle and HyperRAM figures). The page builder and the fetcher count the
       same term. Sizes and margins (Spot layers) derives both design cases at 4:1:
       four full-width spot layers take 21,056 lane cycles with a finish figure of at
       most 41,980 at release 2.0's 19 clocks a burst, and four layers of 256-pixel
       masked spot objects take 25,600 with at most 51,997 in their worst band at the
       read cost of 26 clocks (51,489 was first given, with the mask chunk of an
       eight-line band).
     - The full case ``spot_dense`` at 7,375 lines a second (``make -C tb/top
       full_spot_dense``, outside CI), whose fetcher recounts every band's busiest lane
       against its entry and whose finish monitor checks every band against its
       figure. In the release run ``spot_dense`` passed with every line equal to the
       model, 1,024 of 1,024 bands measured and a smallest finish margin of 23,577
       cycles (band 0). The model's
       ``spot_dense`` (commit bc17004) is admitted with a busiest lane of at most
       21,492 cycles and finish figures of at most 45,559 (Sizes and margins, Spot
       layers). The masked spot design case is generated as ``spot_masked256`` and its
       worst band, the ending row first, as ``spot_masked256_worst`` (commit
       85ed63c). Both are expanded at full size by ctest (``make model-test``), which
       fails on a band over a budget or its finish figure. They are admitted with a
       busiest lane of at most 25,550 cycles and a finish figure of at most 47,398 at
       19 clocks a burst, because the model compresses the objects beyond 4:1. The
       worst band's case ``spot_masked256_worst`` prints in ``make -C tb/top ci`` with
       every band against its finish figure (passed in the ``.ci/run`` of commit
       5bc482c, which has the RTL of acf48ca, smallest finish margin 5,913 cycles). ``spot_masked256_4to1`` (commit a95b73a) encodes its
       objects at exactly 4:1 and has the derived worst band in every third band, at
       51,997 cycles on commit cbc23f8. Its 24-line version
       ``spot_masked256_4to1_worst`` prints in ``make -C tb/top ci`` (band 1 finished
       in 39,475 cycles in the same run) and the whole case in ``make full``
       (passed in the full run of commit acf48ca with every line equal to the model,
       its 85 worst bands finished in at most 39,479 cycles). Not covered: ``spot_masked256`` has no top-level run at
       full size. In CI the decoder case ``clear_cost`` keeps the lane's busy cycles
       of full-width and 16-pixel spot placements within the cost, and the scheduler
       scenario
       ``spot_budget`` checks the fetcher's busiest lane against the cost and spoils a
       table built with the release 1.1 cost (reason 4). Both passed on commit aaa2bb6.
       The decoder cases ``clear_merge_unit`` and ``clear_input_*`` run the bands of
       ``clear_cost`` behind the merge pipeline's own backpressure and a fetcher slower
       than a word a cycle. Every band stays within a finish figure formed from its
       arrival times, and within the cost behind the merge pipeline. They passed on
       commit 99298a9 (record
       ``runs/decoder_clear_stalls.md``).
   * - SR-3
     - The plan expected a spot layer to read a quarter of a process layer's tile
       bytes. The fetcher reads all four color blocks of each line in one contiguous read, so
       a spot layer that places an ordinary four-color object reads as much as a
       process layer.
     - minor
     - The specification says so (Knockout groups), and ``spot_dense`` is sized from
       its real bytes. Only an object stored with empty blocks in its cleared colors
       reads less.
     - The HyperRAM figures of the full case ``spot_dense`` against its budget
       entries, which the walker and fetcher recount in every band, so a band whose
       reads or bytes differ spoils the page (``spot_dense`` passed in ``make
       full`` with no band spoiled, and its largest HyperRAM busy share was 39.5% of a
       band period, 42,874 clocks against 42,054 in the model). The
       busy share is printed, not checked. The model's ``spot_dense`` (commit bc17004)
       has the bursts and bytes of ``dense`` in every band, 157 to 161 bursts and at
       most 79,584 bytes.
   * - SR-4
     - The change takes the design to about 73,600 slice logic cells (88.0% of the
       device), while the plan no longer mentions the 78% headroom aim that was
       already missed.
     - minor
     - The 78% aim stays listed as missed. The requirement of under a tenth more
       logic, at most 7,208 cells over the 72,082 of release 1.1, is measured from the
       utilisation table before and after.
     - The utilisation table of the release commit 84d4040 beside that of release 1.1
       (Utilisation, section Release 2.0 beside release 1.1), from ``make
       utilisation`` on seed 1 of each release run: 72,457 placed logic cells on
       84d4040, 375 more than 72,082 against the limit of +7,208. The 78%
       aim is listed as missed among the README's known issues.
   * - SR-5
     - The scheduler testbench's page with a reserved placement bit sets word 0 bit 23,
       which now names group 2. With a zero color set for that group the page could be
       refused under a new reason.
     - minor
     - An overprint placement with a group and a group with a zero color set are
       refused by the zero-bit check with the existing reason 9, and the record checks
       keep their order (specification, Admission).
     - The scheduler testbench's scenario ``invalid_pages`` unchanged, whose page
       "record zero bit" must still be refused with reason 9. Top-level scenarios
       ``spot_refuse_overprint``, ``spot_refuse_zero_group`` and ``spot_refuse_word6``
       (one for each new refusal) and ``spot_mixed`` (a spot page and a release 1.1
       page in both orders) in ``make -C tb/top ci``. The model's CTest
       ``release_identity``, which expands every case of release 1.1 with the
       generators of that release and of the change and compares every file byte for
       byte. On the model of commit bc17004 it passed with 31 cases, 217 files and
       202,737,290 bytes identical. The scheduler scenario ``spot_refusals`` checks the
       reason and record of ten refused pages, the record check order included, and
       passed on commit aaa2bb6. ``spot_refuse_overprint`` and
       ``spot_refuse_zero_group`` failed on commit 2ca8c9d with reason 1 where 9 was
       due, because status event 5 carried the outcome, and pass since its fix
       (review row IR-13). In the release run ``invalid_pages`` passed in the
       scheduler testbench, and the four spot scenarios above and ``release_identity``
       passed in ``.ci/run``. Until commit d2fc191 the top-level testbench printed the
       failing record of a refusal without checking it, because the model gave no
       record. Since then it checks the reason and the band or record of every refused
       page against the model's, and ``refuse_order`` has a page whose reason is set
       by the order of the budget and record checks.
   * - IR-13
     - A page over a budget is refused with status event 5, whose second argument
       must be the refusal reason (3 to 7 for the five budgets, 14 for the finish
       figure). The subsystem packs the outcome there instead, so every over-budget
       refusal reads reason 2 and the host cannot tell which budget failed. REFUSAL,
       the band in the event and the scheduler's own reason are right.
     - minor
     - Fixed in commit f532bed: the subsystem puts the scheduler's refusal reason into
       the event. Bad-page refusals had the same fault (reason 1 for every record
       fault).
     - ``make -C tb/top ci``: ``budget_over`` (five pages, each a figure over one
       budget in band 2) and ``finish_limit`` (page 2, band 1 at 54,001 cycles) failed
       on exactly this error at commit c79d232 and pass after the fix, as do the
       refusals ``spot_refuse_overprint`` and ``spot_refuse_zero_group`` (reason 9).
   * - IR-14
     - The top-level check that a spoil names a band the line sequencer has not yet
       taken compared every spoil with the sequencer's merging page. The spoil unit
       moves to the next page once every lane has passed the last band, while the
       sequencer still waits 22 clocks to take that band, so a waiting fetcher spoil
       of the next page's band 0 failed the check, although the sequencer applies it
       to the next page as it must.
     - minor
     - Fixed in the testbench in commit 67d3e15, with no change to the RTL. The check
       now takes the page from the spoil unit and compares a spoil of the next page
       with that page's bands taken.
     - ``make -C tb/top ten_reports``, which raised the error on page 2's band 0
       before the fix and counts one spoil of the next page after it.
   * - IR-15
     - The spoil unit takes up to ten sources in one clock, but the top level cannot
       raise more than eight. A HyperRAM read error reaches the spoil unit only
       through the fetcher, which has finished a band's reads before the lanes report
       on it (page 2's fetch ended at core cycle 27,585, the reports came at 95,652),
       and the array-lost spoil needs a start-up, during which no read is served.
     - minor
     - None. The bound for ten sources rests on the spoil unit testbench
       (``ten_in_one_clock``, ``sweep``) and the hand-over wait, which the top level
       measures at 22 clocks for every band.
     - ``make -C tb/top ten_reports``, a listed known miss that fails on ``at most 8
       of the ten sources raised in one clock`` (commit 67d3e15).
   * - IR-16
     - The controller judges a read only by its RWDS strobe. In a burst that the
       device cuts short, the undriven beats read random bits, and a 32-bit word
       passes the strobe check one time in sixteen, so wrong words can arrive
       without ``rd_error`` until the first one fails, and a cut in the last word is
       missed one time in sixteen.
     - minor
     - None in the RTL. The words then meet the lane's CRC-8 of each tile line or the
       CRC-32 of a header or mask chunk.
     - ``make -C tb/hyperram sim`` and ``round_trip``, which inject a short burst at
       every round trip and require the error within four words of the cut (one of
       17 runs delivered one wrong word first, commit 7291df5).
   * - HR-1
     - A register access times out in the engine after 2^20 usb clocks (17.48 ms),
       and its status-3 response can wait in the FT232H for the latency timer. A host
       with its own 17.5 ms time-out resynchronizes, sends the next read and takes the
       late response as that read's answer, and every later response is one command
       off, because the engine's tags never reach the wire.
     - major
     - The host's time-out is 100 ms, well above 17.5 ms and the 1 ms latency timer.
       After it, or after a usb reset, the host empties its receive side, sends eight
       zero bytes and reads the identification register until 0x524D4531 returns,
       discarding everything before it. The testbench's FT232H model holds a
       response shorter than 512 bytes for the latency timer, as the device does.
     - ``make -C host test``: the client test delivers a status-3 response 18.5 ms
       late on a manual clock, and the next read must return its own value; it fails
       with a 17.5 ms time-out. ``make -C host cosim`` run ``stall`` (in CI): the
       testbench holds the register bus response, status 3 arrives after 18.477 ms
       and the next read returns its own value (passed on commit a263353, fails with
       a 17.5 ms time-out). ``make -C tb/host test`` checks the model's 1 ms hold.
   * - HR-2
     - Every case's ``frames.bin`` carries the same session and first sequence
       number. Printing ``short`` and then another case without a core reset sends a
       session start with the current session number, which the engine drops as
       behind and answers with an acknowledge. A sender that takes any acknowledge up
       to its frame count marks unsent frames delivered, and the second case prints
       with the first case's objects.
     - major
     - The sender rewrites the session and sequence fields of every frame, picks a
       fresh non-zero session number for each job, checks that the session start's
       acknowledge names it and never takes an acknowledge beyond the frames sent.
     - ``make -C host test``: sender tests against an engine stand-in written from
       the download protocol, among them a session start behind the current session
       and an acknowledge beyond the frames sent, each failing on the planted sender
       fault it targets. ``make -C host cosim`` run ``print_twice`` (in CI): ``short``,
       ``short`` again and ``back_to_back`` in one testbench run, every line compared
       with the model (passed on commit a263353).
   * - HR-3
     - A refused page gets status event 5 and REFUSAL but never a page-done, so a
       print job of ``budget_over`` or a ``spot_refuse_*`` case waits for ever. After a
       core reset the page queue is lost and the printing page gets no page-done.
     - major
     - A page ends on page-done, spoil or refusal, each reported with its band, cause
       or reason. After a core reset the job opens a new session, downloads again what
       the reset lost and queues again every page without a page-done. Pages still
       waiting for objects after the job's time-out are reported.
     - ``make -C host cosim`` (in CI): ``budget_over`` and ``starved_lane`` through
       ``rme-host print``, each ending with its report and exit code 1, and
       ``core_reset`` (a cut write, a dropped frame and a core reset after four lines,
       the page finished in a second session with every line compared); all passed on
       commit a263353. The two refusal runs fail when the tool exits 0 on a refused
       page.
   * - HR-4
     - The longer read changes figures that admission and the page builder use. At
       19 clocks a burst, ``budget_limit`` page 3 band 2 (1,280 reads) would have 4,480
       cycles that no figure counts against 237 cycles of margin, and the admission
       clock budget, the finish figure, the tracking allowance and the long-wait
       bound all held 19.
     - minor
     - The specification states the read cost once at a round trip of 11 beats (26
       clocks a burst at doubled latency, 20 at single), and the admission clock sum,
       the page builder's finish figure, the tracking allowance (2,724 clocks) and the
       long-wait bound (538 clocks) take it from there. ``release_identity`` names the
       changed finish fields and their table CRC words and requires every other byte
       to be equal. ``budget_limit``, ``budget_over`` and ``finish_limit`` were rebuilt
       at the new figures.
     - ``make -C tb/hyperram round_trip`` measured the burst overhead again: 20 and
       26 clocks at R = 11, 16 and 22 at R = 4 (commit 109752c). ``make -C tb/top
       ci`` runs ``budget_limit_r11`` and ``finish_limit_r11``, the two limit pages at
       a 52 ns round trip that start-up must measure as 11 beats, with the finish
       monitor: 15 of 15 and 2 of 2 bands within their figures, the finish limit page
       band 1 in 47,447 of 54,000 cycles (commit 7199641). The full-size cases passed on
       commit 14ef373 (the read end without the STATUS bit 5 change).
   * - HR-5
     - The training reads run before the round trip R is measured, and after every
       hyperram reset R reads 0, so the hold would be one clock. At R = 11 the last
       beats of the training reads would then come from a released bus and start-up
       could fail.
     - minor
     - The hold is that of R = 11 (7 clocks) until R is measured, after a failed
       start-up and after every hyperram reset too.
     - ``make -C tb/hyperram test``: the device model releases DQ and RWDS at CS#
       rise, the bench fails any read word or passing training read that uses a beat
       sampled after CS# rose and checks the hold of every read, and ``bus_release``
       runs R = 4 and 11 at single and doubled latency with a hyperram reset in a
       read's hold (commit bfbec4e; on 26e79f8 2,458 late beats at R = 4 and a failed
       start-up at R = 11). A sequencer copy with an unmeasured hold of one clock fails
       start-up at R = 11. ``make xprop`` runs the four-state run with the bus released
       at CS# rise and passed (commit 6d55739 with the read end merged).
   * - TR-1
     - A spoil from outside the fetcher (a lane's corrupt report of any code, or a lost
       array) that lands after the router has routed a band's last tag and before the
       fetcher takes ``band_ready`` sends the fetcher to its abort state, which waits
       for an idle router, while the router waits for ``band_go``. The page's lines all
       leave but it never ends, and the next page prints blank and never ends either.
     - major
     - The abort state gives ``band_go``, marked spoiled, to a band that waits in the
       router and ends it through the band end, so the drain and the band end words
       follow for every abort source and router state.
     - ``make -C tb/scheduler test`` (in CI): ``late_report_0`` to ``16`` and
       ``late_lost_0`` to ``16`` spoil a page by a lane report or a lost array 0 to
       16 clocks after band 1's last data word, across band 1's first end word, and
       require every band end, the reason, the pins and a clean page after it. On
       f9b8c47 19 of the runs time out in the abort state.
   * - TR-2
     - The spoil unit filed a lane's report under the band ends that the merge units
       had taken from that lane in all four colors, so a report made after the lane
       passed an end marker that a merge unit still held was charged one band early,
       and the good lines of the band before were sent blank.
     - major
     - A lane's report is charged to the band its decoder was working on: the band
       ends taken, plus one while the lane's end marker waits for a color. The Spoil
       conditions table names the band whose data holds the fault.
     - ``make -C tb/top ci`` scenario ``mask_band_ahead``: a mask fault that lane 0
       finds in band 2 while band 1's three full-width layers still merge must spoil
       from line 16 with band 1 printed. On f9b8c47 line 8 on is spoiled.
   * - TR-3
     - The fetcher released a voided mask chunk (bad lengths, a long segment, or
       lengths from failed words) to the lanes before its own verdict at the chunk's
       CRC word. The lanes reported code 8 first, so a failed mask read gave reason 2
       with a corrupt report in place of reason 3, and a long segment gave code 8 and
       reason 2 in place of code 7 and reason 1.
     - major
     - A voided chunk keeps the lanes' last descriptor word until the drain after the
       verdict, and a mask word with a read error ends the chunk at once as a memory
       fault.
     - ``make -C tb/top ci`` scenarios ``segment_band_1`` (every segment one word over
       1,018 beside a valid mask: code 7, reason 1) and ``mask_read_error`` (a late
       read strobe on a mask chunk: reason 3, no corrupt report, EVENTS bit 3 clear).
       Both fail on f9b8c47.
   * - TR-4
     - A page whose bands had all left the lanes, admitted or printing, was not
       spoiled when the start-up found the array lost, because the spoil unit only
       reaches the page in the lanes and the admission only pages not yet fetched.
     - major
     - The line sequencer takes ``array_lost`` and spoils such a page with reason 3
       from its first line not yet started. Resets of one domain and spoiled pages
       states from which line each page is spoiled.
     - ``make -C tb/top ci`` scenario ``lost_array_merged``: two merged one-band pages
       waiting for top-of-form, the array lost, both must end spoiled with reason 3
       from line 0. On f9b8c47 both print with flags 0.
       ``make -C tb/bandstore compare`` holds ``array_lost`` low for the proof.
   * - TR-5
     - After a reason-4 spoil of a band with bands after it, BAND_READS, BAND_BYTES and
       BAND_LANE_CYCLES read 0, because the fetcher gave a band status of zeros for
       every band it ended with band end words alone.
     - minor
     - Bands ended with band end words alone give no band status, so the registers
       keep the spoiled band's figures.
     - ``make -C tb/top ci`` scenario ``budget_spoil_registers``: the band 1 figures
       that the case generator counts must be read after the page. On f9b8c47 they
       read 0.
   * - TR-6
     - HYPERRAM_STATUS bit 2 (a burst with doubled latency seen) took the one-clock
       output of a pulse synchronizer and was never seen set.
     - minor
     - The subsystem holds the pulse in a flag that only a core reset clears.
     - ``make -C tb/top ci`` scenario ``doubled_latency_status``: every burst doubled,
       bit 2 must be set after the download and stay set, and be clear after a core
       reset. On f9b8c47 it reads 0.
   * - TR-7
     - Print enable gated the raw top-of-form pin ahead of the line sequencer's
       synchronizer, so writing CONTROL bit 0 while the press held top-of-form high
       made an edge, the page started on the next trigger out of register without a
       flag, and logic sat in front of a synchronizer on an asynchronous pin.
     - major
     - The pin goes straight to the synchronizer and print enable gates the detected
       edge.
     - ``make -C tb/top ci`` scenario ``enable_form_high``: print enable written with
       top-of-form high must not start the page before the next rising edge. On
       f9b8c47 line 0 leaves on the next trigger. ``make -C tb/bandstore compare``
       gives the release 1.1 reference the same gate.
   * - TR-8
     - Each side of an async FIFO and each pulse synchronizer was reset from both
       domains' resets, so a hyperram reset cleared core-side registers between core
       clock edges, and the arbiter and the download engine could count one handshake
       differently and stop every download or all HyperRAM traffic until a core
       reset. The Ethernet frame FIFOs and the host port FIFOs were built the same
       way.
     - major
     - Every register is reset from its own domain only. The reset controller raises
       the domain's closing request 160 ns before its reset, each FIFO side facing the
       domain closes on its own clock, and a busy flag and echo handshake restarts
       both sides with one flush. The pulse synchronizer carries a Gray count with up
       to 15 held pulses (Clocks and resets, Reset domain check).
     - ``make reset-domains`` (in CI) fails on any flip-flop whose asynchronous reset
       comes from another clock, 27 on f9b8c47. ``make -C tb/lib test``:
       ``fifo_reset_edges`` resets one side at 16 points of the other side's clock,
       with and without the closing request, and requires the other side to change
       only at its own edges, close within three clocks of the request, flush once and
       lose or repeat no word; ``pulse_sync`` requires every held pulse to arrive
       once. The hyperram, Ethernet and host testbenches check their core-side ports
       and FIFO sides for changes between clock edges. Each fails on f9b8c47.
   * - RC-1
     - The board reset pin is pressed for 10 ms during a HyperRAM burst. In the ref
       clock that raises the hyperram closing request, ``rme_ddr_clock_sync`` also
       raises the CLKDIVF reset of the HyperRAM PHY, so ``hyperram_clk`` stops 160 ns
       before the hyperram reset asserts. The reset clears ``cs_n`` in the sequencer,
       but CS# and CK reach the pins through ODDRX2F cells that load only on
       ``hyperram_clk``, so CS# stays low until the divider restarts after the pin is
       released. That is far beyond the 4 us CS# limit, so the device cannot refresh.
       RESET# is not driven and CR0 keeps its value, so the start-up reports no device
       reset, and the core reset's sweep keeps every object resident. A loss of lock
       of the upper-left PLL takes the same path while its clock still runs. The
       documents say that the edge clock start-up runs only at power-up and after a
       loss of lock, but it also runs after every board reset. ``make
       reset-domains`` cannot see this path, because it reads ``rme_prototype`` only
       and the divider, the gearing and their resets sit in ``rme_top``.
     - major
     - Fixed. The reset controller stops the HyperRAM divider only once the
       hyperram hold has been high for two ref clocks and stays high, for the
       power-on count, the board reset and a loss of lock of the upper-left PLL
       alike, so the gearing has loaded CS# high and CK low before the clock stops.
       The request to stop is kept until it is applied, so every board reset runs
       the edge clock start-up. After a loss of lock the controller raises
       ``hyperram_device_restart`` until the hyperram hold falls, the PHY restarts
       its power-up count and pulses RESET#, and the start-up reports the array
       lost through the existing device reset path. Clocks and resets (section
       Reset sources) and Resets of one domain and spoiled pages (sections hyperram
       and link_left and link_right) say that every board reset restarts the edge
       clocks and dividers.
     - ``make -C tb/hyperram board_reset`` (in CI) runs the reset controller, the
       HyperRAM PHY on the ECP5 I/O and clock models and the controller, presses the
       board reset pin for 100 us at seven offsets from 0 to 600 ns after CS# falls in
       a burst, and drops the upper-left PLL's lock during a burst. It requires CS#
       low for at most 4 us, CS# high and CK low at the pins before CK stops, RESET#
       pulsed and one device reset reported after the loss of lock only, and the data
       written before a press read back. On fe57c6d (with the two new ports as stubs)
       it failed 18 checks, CS# low for up to 101.3 us, and it passes on the mend.
       The device model works on the controller side of the PHY, so the read path
       through the PHY's input cells is not exercised, and the PLL's clocks keep
       running through the loss of lock. The 80 ns between the hold and the divider
       stop is checked in this model of the gearing only.
   * - RC-2
     - A destination reset asserts just before a source clock edge at which
       ``rme_pulse_sync`` sends a pulse. The first stage of the source's copy of
       ``dst_open`` resolves to its old value, so the source sees the destination
       closed one clock later than in simulation. The pulses held again are those of
       the last two source clocks before that, which no longer include the pulse. The
       destination has taken it into its count without a pulse while held, so it is
       lost, although Clocks and resets (section Reset of one domain alone) says that a
       pulse sent during a destination reset is held and delivered once.
     - minor
     - Fixed. The source holds again the pulses it sent in the last three source
       clocks before it sees the destination closed, and the rule states that a
       pulse in flight at a destination reset is dropped or delivered once, never
       twice. The third clock can only add a pulse sent less than one source clock
       before the destination reset, which cannot have been shown yet, because a
       destination takes four of its own clocks to show a pulse and every user's
       destination clock is slower than its source clock (usb to ref, usb to core
       and hyperram to core). The source's echo crosses into the destination in one
       stage more than the count, so that a pulse sent just after the reset and
       resolved a clock late is taken into the destination's count before its hold
       ends and is not shown as well as held again.
     - ``make -C tb/lib pulse_sync_skew`` (in CI) builds the pulse synchronizer
       with a testbench stand-in for ``rme_sync_bit`` whose first stage resolves a
       changed bit one edge late at random, and runs 200 reset rounds at each of the
       three clock pairs on 8 seeds. A pulse taken after the last reset of either side
       must arrive exactly once, and one in flight at a reset at most once. It failed
       20 of the 24 runs on fe57c6d, a pulse sent 5.5 ns after the destination reset
       being lost, and passes on the mend. It models a first stage that resolves one
       edge late and nothing longer, and cannot tell pulses apart, so a lost pulse can
       hide behind one in flight in the same reset window. ``make -C tb/lib
       pulse_sync`` checks the held pulses of the last three source clocks.
   * - RC-3
     - The start-up after the device has lost its supply finds the fixed-latency bit
       of CR0 set and sends ``device_reset_detected``. A register reset of the core
       asserts 40 ns later, while the pulse is in the destination's three synchronizer
       stages. The rules drop a pulse in flight at a destination reset, and the source
       holds again only the pulses of its last two clocks. The directory is never
       cleared, the core reset's sweep keeps every object resident, and later pages
       read the lost array, which is the case of AR-7. The list of users in Clocks and
       resets covers only the sixteenth held pulse.
     - minor
     - Fixed. The lost array crosses as a level with a four-phase handshake. The
       hyperram side keeps the level, which has no reset, from the start-up that
       found the device reset until the core's acknowledge arrives, so a hyperram
       reset neither drops nor makes a report. A core reset clears only the core
       side, so the level is taken again after the release. The pulse is given once
       more after the release when the core reset asserts before the acknowledge
       reaches the hyperram side, as Clocks and resets (section Crossings) states,
       and the list of users of ``rme_pulse_sync`` no longer names the device reset.
       The acknowledge first came in the clock after the pulse, before the
       directory's clear could survive a core reset (row RC-6).
     - ``make -C tb/hyperram lost_report`` (in CI) loses the array, asserts the core
       reset of the controller at a sweep of offsets after the start-up finds it,
       with the core closing request 160 ns ahead, and requires one report after the
       release when none reached the core before the reset, at most one when one
       did, and at least three offsets at which the reset came first. On fe57c6d a
       core reset 10 to 80 ns after the find gave no report (8 checks failed), and
       the mend passes. It times the reset from the sequencer's report and state by
       hierarchical reference. The level's power-up value relies on the register's
       initial value in the prototype. In silicon it can come up set and add a
       second report to the one that every power-up gives.
   * - RC-4
     - A register reset of eth_rx clears the Gray count of each receive counter in
       ``rme_eth_event_counter`` asynchronously, so up to 32 bits change at once
       between core edges. With RX_FRAMES at 5 (Gray 0111) the core's first stage can
       take 0101, which reads as 6 for one core clock. The gray rule of the crossing
       list allows only one bit to change at a time, and nothing in the core side
       holds the value while the source is reset. The transmit counters have the same
       fault at an eth_tx reset. A usb reset likewise clears the trace settings that
       cross as static levels, so an armed capture can trigger with a post-trigger
       count made of part of the old value and keep up to that many samples instead
       of stopping.
     - minor
     - Fixed. The core side of every event counter keeps its value while the source
       domain's closing request, synchronized in two core stages, is high, and takes
       the Gray count again only when it is low. The trace capture keeps its
       settings while the usb closing request is high. The closing request is seen
       in the core at most 60 ns after it rises, 160 ns before the reset asserts,
       and stays up until the hold falls, at least 16 ref clocks after the reset
       cleared the source count, which is then 0 and stable.
     - ``make -C tb/ethernet event_counter_skew`` (in CI) runs a receive counter with
       the late-resolving stand-in for ``rme_sync_bit``, 150 eth_rx resets on each of
       6 seeds with the closing request 4 ref clocks ahead, and requires every core
       value to be one the source held. On fe57c6d (with the new port as a stub) every
       seed read values never held, and the mend passes. ``make -C tb/host
       trace_settings_usb_reset`` (in CI) arms a capture with settings that no sample
       matches and runs 600 usb resets on each of 3 seeds with the same stand-in. On
       fe57c6d the capture triggered inside the closing window, and the mend passes.
       Neither covers the transmit counters, bits above the small counts reached, a
       bit that stays unresolved longer than one edge, or the routed skew between
       bits.
   * - RC-5
     - The host writes TRACE_CONTROL bit 0 (arm) and then bit 1 (force) while the core
       is in a register reset. Both pulses are held, both synchronizers reopen in the
       same usb clock, and both reach the core in the same core clock. The trace
       capture takes the arm and ignores the force, because an arm has priority, so the
       capture waits for a trigger match that the host did not ask for. A single
       write of both bits gives the same result without any reset.
     - minor
     - Fixed. The trace capture keeps a force that arrives while it is not armed for
       four core clocks and applies it to a capture that an arm starts in that time,
       so a force in the same clock as an arm, or up to three clocks ahead of it,
       triggers the new capture. The host port description says so.
     - ``make -C tb/host trace_arm_force`` (in CI) writes arm and force in one usb
       clock, sends both while the core is held in reset, and sends a force 20 and 40
       core clocks ahead of an arm, which must not trigger. The top-level scenario
       ``trace_arm_force`` (in CI) writes 0x3 to TRACE_CONTROL through the host port.
       Both failed on fe57c6d with the capture armed and never triggered, and pass on
       the mend.
   * - RC-6
     - The device loses its supply while an object is resident, and the start-up
       after a hyperram reset finds the array lost. A core reset asserts one core
       clock after ``device_reset_detected``. The core side raised its acknowledge
       in the clock after the pulse, and the hyperram side lowered the level two
       hyperram clocks later, but the directory writes the mark that makes a cut
       clear start again only three core clocks after the pulse. The reset cut the
       clear before its mark, the report was gone, and the sweep after the release
       kept every resident entry. A page placing the lost object was admitted and
       spoiled for a corrupt tile-row header, and EVENTS never showed the loss.
     - minor
     - Fixed. The directory pulses ``clear_marked`` in the clock after it has
       written the mark, and the controller's core side acknowledges the level only
       then (input ``device_reset_kept``), 100 ns after the pulse rose. A core reset
       before the hyperram side has taken the acknowledge leaves the level high, so
       the pulse and the clear are given again after the release. A later reset
       finds the mark. Resets of one domain and spoiled pages (core and hyperram) and
       Clocks and resets (Crossings) state this.
     - The top-level scenario ``lost_array_core_reset`` (in CI) makes both objects of
       the ``lost_array`` case resident, loses the array, runs a hyperram reset and
       writes the core reset through the FT232H to assert on a chosen ref edge from
       20 ns before to 140 ns after the core edge that takes ``device_reset_detected``,
       one start-up a round. Every directory entry must be free after each round, and
       a page placing a lost object, downloaded and queued after the rounds, must wait
       for it. On afac201 the core resets 7.9 to 59.6 ns after that edge (10 of 16
       rounds at seed 1, 6 of 11 at seed 2) left both objects resident, and the page
       was admitted with a corrupt report (code 7, object 5). The mend passes at both
       seeds. ``make -C tb/hyperram lost_clear`` (in CI) wires the controller to the
       real directory and sweeps the core reset from 30 ns before to 200 ns after that
       edge in 2.5 ns steps. It passes on the mend and failed at the 14 offsets from
       25 to 60 ns with an acknowledge that ignores ``device_reset_kept``. The core
       reset asserts on a ref edge, so in one run the scenario reaches about half of
       each core clock against that edge, and it times its writes by hierarchical
       reference.
   * - RC-7
     - The case of RC-6 with the core reset 100 ns or more after the pulse, once the
       acknowledge has risen but before the status frame with event 4 has left and
       before the host has read EVENTS. The reset clears EVENTS to 0x20, the event
       queue and the transmit FIFO. The level is low, so no second pulse comes. The
       sweep after the release finds the mark and clears every entry, but the host
       sees only a core reset, queues its pages again without downloading the
       objects, and every page waits for free objects.
     - minor
     - Fixed. The directory pulses ``clear_started`` when a clear walk starts where
       none was running, on the controller's report or when a sweep after a core
       reset finds the mark, and the subsystem sets EVENTS bit 4 and queues status
       event 4 on that pulse alone (row RC-10). The core reset's recovery in Resets
       of one domain (core) tells the host to download every object and page again
       when it sees either. A power-up clear cut by a core reset reports the loss
       again too, which the power-up report gives anyway. A core reset after the
       clear has ended still loses the report (row RC-11).
     - The top-level scenario ``lost_array_core_reset`` (in CI) reads EVENTS once
       STATUS bit 2 has fallen after every release and requires bit 4 and exactly one
       status frame with event 4 after the release. Its rounds put the core reset
       from 20 ns before to 140 ns after the core edge that takes the pulse (one core
       clock after the edge that raises it), and three more rounds put it about 1, 20
       and 40 us after that edge. On 4fc8321 EVENTS read 0x20 and no frame came in
       every round without a second pulse (86.4, 117.5 and 136.9 ns and the three
       late rounds at seed 1, 98.2, 108.8 and 138.7 ns and the late rounds at seed 2).
       The mend passes at seeds 1, 2 and 3. ``make -C tb/hyperram lost_clear`` (in CI)
       requires exactly one ``clear_started`` after every release, and before it one
       for the original report when the reset came a core clock or more after that
       edge and none when it came before the edge. With the found mark taken out of
       ``clear_started`` it failed at every offset from 85 to 200 ns. Neither test
       resets the core in the last 50 core clocks of the clear or after it (row
       RC-11). The late rounds land only within a ref clock of their aim, and only
       three of them are run, because each round costs about a second.
   * - RC-8
     - Clocks and resets (Crossings), Resets of one domain (hyperram) and RC-6 gave
       the window for a second pulse as 90 ns after the pulse, counted from its end.
       Counted from the core edge that raises the pulse, the mark is written at
       80 ns and the acknowledge rises at 100 ns, and with the core and hyperram
       edges aligned, as from the one PLL, the hyperram side's first stage can take
       the acknowledge a clock late. In a controller bench with the directory, a core
       reset 104.2 ns after the pulse edge with drifting clocks, 109.0 ns with
       aligned clocks and 115.9 ns with a late-resolving first stage still gave a
       second pulse.
     - minor
     - Fixed in the documents. Crossings counts from the edge that raises the pulse:
       a core reset under 100 ns after it gives the pulse again, one from 100 to
       120 ns may or may not, and a later one does not.
     - The tests of RC-6 and RC-7 require the second pulse for a core reset under
       100 ns after the edge that raises the pulse, accept either outcome from 100 to
       120 ns and require none after 120 ns.
   * - RC-9
     - Host software. EVENTS bit 4 stays set until it is written, but the print job
       reads EVENTS only for bit 5 and skips the event frames that arrive during its
       first download. A lost array during the first download, or an event 4 frame
       lost to an eth_tx reset, is never acted on.
     - minor
     - Open. The print job must poll EVENTS bit 4 as it does bit 5 and take event 4
       frames that arrive during its download. No fault in the RTL.
     - Read in the host package's print job only, not run.
   * - RC-10
     - The first mend of RC-7 set EVENTS bit 4 and the pending event 4 on the
       controller's report and on the directory's found mark alike. A core reset
       between the mark (80 ns after the pulse) and the hyperram side's taking of the
       acknowledge gives both after the release, a clock apart, and the event queue
       took the first before the second set it again, so two status frames with
       event 4 left for one loss. A controller bench with the directory, the event
       logic and the transmitter sent two at every reset from 80.5 to 102.5 ns after
       the pulse edge on 1a5eaf9.
     - minor
     - Fixed. The directory reports a clear walk only when none was running
       (``clear_started``), so the repeated report and the found mark give one
       report in either order, and EVENTS bit 4 and event 4 follow that pulse alone.
     - The same scenario counts the frames with event 4 from the release until
       10 us after the first of them, and fails unless a round puts the core reset
       60 to 80 ns after the edge that takes the pulse, between the mark and the
       acknowledge. On 1a5eaf9 two frames came in that round alone (76.2 ns at seed 1,
       66.7 ns at seed 2, 0.7 us apart), and the mend passes at seeds 1, 2 and 3. In
       the mend the directory takes the repeated pulse and the found mark at the same
       edge, the second after the release, in every round of both tests. They
       therefore never reach the term of ``clear_started`` that ignores a request
       while a clear walk runs, and the scenario passes at seed 1 with that term
       taken out. ``lost_clear`` adds a clear request at the first or the third edge
       after the release, every 20 ns from 30 ns before to 190 ns after the edge that
       takes the pulse, and requires one ``clear_started``. It failed all 24 of those
       rounds with the term taken out. The controller cannot give such a request, and
       no test has run the lost-array crossing with a late-resolving first stage.
   * - RC-11
     - The mark lasts only as long as the clear, 2,052 core clocks after the report.
       The status frame with event 4 does not reach the host (an eth_tx reset, the
       link down, a bad frame), and a core reset asserts after the clear has ended
       but before the host has read EVENTS. EVENTS reads 0x20 and no event 4 is
       sent, so the host takes its resident objects for kept, and its pages wait for
       free objects until its time-out.
     - minor
     - Open. Resets of one domain (core) and Clocks and resets (Crossings) give the
       window. Closing it needs a record of the loss that survives a core reset
       until the host writes EVENTS bit 4, for example a second bit in entry 0 of the
       directory that the clear's last step keeps and a sweep reads.
     - Not covered. A scenario that drops the event 4 frame, resets the core 100 us
       after the report and requires bit 4 or event 4 after the release would fail.
   * - RC-12
     - The documents did not say when EVENTS bit 4 can be read after a release. A
       register read taken in the first clocks after the release reads 0x20 even
       when the reset cut a clear, and a host that queues its pages before it sees
       bit 4 leaves them waiting for free objects.
     - minor
     - Fixed in the documents. Resets of one domain (core, Recovery) tells the host
       to read EVENTS once STATUS bit 2 has fallen after the release, or after the
       session start's acknowledge, and to decide on bit 4 before it downloads or
       queues anything.
     - Reading only.
   * - RC-13
     - After bit 4, the core recovery told the host to download every object again,
       although the page data was lost too. Host software (Print jobs) said that
       objects acknowledged in full stay resident across any core reset, and the core
       table gave the longer wait of the first frame only when the sweep turns into a
       clear, not after a repeated report.
     - minor
     - Fixed in the documents: every object and page, the exception in Host
       software, and 2,053 clocks whenever a clear runs after the release.
     - Reading only.
   * - RC-14
     - RC-6 and RC-7 were marked fixed before any test looked at ``clear_marked`` or
       the directory's report. The directory bench did not check the new outputs,
       the HyperRAM benches replace the directory with a four-clock stand-in that a
       core reset clears, and no top-level scenario lost the array around a core
       reset. RC-10 went unseen for that reason.
     - major
     - Fixed with the tests named in RC-6, RC-7 and RC-10.
     - The tests of RC-6, RC-7 and RC-10.
   * - RC-15
     - The Murphi models of Protocol models have no array loss, clear walk, mark or
       host knowledge of a loss, so they cannot show RC-11 or check the order of the
       mark, the acknowledge and the sweep's read across a core reset.
     - minor
     - Open. The message model would need a loss and a core reset at any point, status
       frames that can be lost, and the invariant that an object the host believes
       resident is resident or the host holds an unread loss.
     - Not run.
   * - RC-16
     - The silicon SRAM powers up with any content. When bit 71 of entry 0 comes up
       set, the power-up sweep takes it for a mark, runs a clear and reports the
       loss, and the start-up's own report follows, so event 4 is sent twice after
       power-up. The prototype's block RAM comes up zero.
     - none
     - No fault, because power-up always loses the array. Host software says that
       event 4 can come twice after power-up in silicon.
     - A bench outside the repository with random initial state, 4 of 8 seeds.
   * - TR-9
     - A band's budget entry gives more placements than cross the band, and a
       placement starts in a later band. The walker takes the entry's count less the
       continuing placements as the number of records that start in the band, reads
       the next band's first record and finds that it starts in another band. The
       fetcher spoils the page with reason 4 and goes on with band end words without
       a band status for the spoiled band, so BAND_READS, BAND_BYTES and
       BAND_LANE_CYCLES keep the figures of the band before, although the Spoil
       conditions table reports them for reason 4.
     - minor
     - Fixed. When the walker finds the difference, the fetcher gives a band status
       for the spoiled band with the bursts and bytes of the walker's reads for it
       and a busiest lane of 0 cycles, because none of its placements has been
       placed. The BAND_READS row of the core registers states these figures.
     - The case ``budget_places_more`` (band 1's entry one placement over its count,
       seven placements of three objects, one starting in band 2) in the top-level
       scenario ``budget_places_registers`` and in the scheduler testbench, both in
       CI. On fe57c6d the registers read band 0's 22, 6,768 and 2,584, and the
       scheduler testbench saw no status for band 1. With the mend they read 2, 64
       and 0. The case ``budget_places_fewer`` (one under, found after the band is
       read) passes on both and is a regression check only.
