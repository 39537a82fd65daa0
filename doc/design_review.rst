Design review table
===================

The architecture was reviewed before design work by working concrete cases through
it. Each row below gives the case that failed, its severity, the fix that went into
the specification and the test or run that covers it. A row marked not yet covered has
no test or run yet. Rows AR-1 to AR-9 come from the first review of the plan, rows
PR-1 to PR-4 from a second reading of the plan and the requirements, and rows MR-1 to
MR-6 from the Murphi models of the download protocol and the directory pipeline
(doc/protocol_models.rst), which failed on the text of the specification as it then
stood. Rows RR-1 to RR-8 come from a review of the changed plan (HyperRAM capture and
clocking, download confirmation and refusals, mask chunk links, line block limit, cost
formula and budgets, directory bypasses, link clocking) by a reviewer who had no part
in the changes. Rows IR-1 and IR-2 come from a reading of the RTL against the SRAM
macro interface and against the timing of the spoil path, and rows IR-3 and IR-4 from
a reading of the line sequencer against the trigger and top-of-form rules.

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
     - The top-level testbench's full run of masked256 (2,048 lines at 7,375 lines a
       second, runs/toptb_full.rst) reports HyperRAM busy time per band, at most
       41.5% of the band period.
   * - AR-2
     - Fourteen full-width flat layers need few bytes but 57,344 lane cycles against a
       54,237-cycle band, so a byte-based admission lets in a page that spoils.
     - major
     - The page header gives reads, bytes, busiest lane cycles and placements per
       band, and admission checks each against its budget. The walker recounts and
       spoils on a difference.
     - The scheduler testbench (tb/scheduler) admits pages at the lane-cycle,
       placement and byte limits, refuses one over each, and spoils on a budget
       difference. The burst and clock limits are tested through edited tables only.
   * - AR-3
     - A headline painted over a panel but starting ten lines higher is knocked out
       by the panel when placements are ordered by first line.
     - major
     - Every placement has a paint order, and each band's list is kept in paint order.
     - The top-level testbench's full run of paint_order (8,192 lines, every line of
       both sides equal to the model, runs/toptb_full.rst).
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
     - The top-level testbench asserts the silicon time of every line, at most
       14.064 us in every scenario and full run, and the link side testbench (tb/link)
       at most 14.08 us.
   * - AR-6
     - A FIFO flush mid-frame makes the reader take the next frame's start as the rest
       of the cut frame, and a link reset mid-line shifts every later frame.
     - major
     - The first word of every frame and line is marked. A flush reaches the other
       side as an abort, and the reader restarts only at a marked word.
     - The MAC testbench (tb/ethernet) stops RXC mid-frame with a backlog and
       receives a frame that starts in the first eth_rx clock after the release. The
       link testbench (tb/link) resets the link side mid-frame, late in the frame, at
       its start and between frames, checks both core-side ports closed at every
       core edge of the reset, and offers the next line during the reset and in the
       first core clock after it. The top-level scenarios reset_eth_rx (reset
       at byte 153 of a frame, then a clean download by replay) and reset_link_left
       (cut line, abort frame, spoil from the next line, clean next page).
   * - AR-7
     - Pulsing RESET# with the hyperram domain reset stops self-refresh while the
       directory still shows every object resident.
     - major
     - RESET# is driven at power-up only. The controller detects a device reset from
       its configuration register and then frees every entry and page.
     - The top-level scenario reset_hyperram: the page is spoiled with reason 3 and
       the next page prints correctly from the retained objects. The HyperRAM
       testbench (tb/hyperram) detects a device reset, finds no device reset after a
       hyperram reset alone, and serves a request held through that reset and one
       presented in the first core clock after it without an error.
   * - AR-8
     - After a core reset the expected sequence number restarts while the host holds
       later frames, and the directory sweep can free an object that a new frame has
       just written.
     - major
     - After a core reset the engine reports it and accepts only a session start. The
       receive FIFO and the scheduler stay not ready until the sweep ends.
     - The download testbench (tb/download): core reset mid-download, a session
       start offered during the reset and in the first clock after it, taken only
       after the sweep, with every port closed during the reset. The top-level
       scenario reset_core: session restart, abort frames on both sides and a clean
       reprint.
   * - AR-9
     - Admission finds an object resident early in its scan and a rewrite of it is
       accepted before the page pins it, so the page prints a mix of versions.
     - major
     - Admission checks and pins each object in one read-modify-write, and a write to
       a pinned object is refused.
     - Partly. The download Murphi model interleaves an admission scan with writes and
       checks that no write reaches a pinned object (make model). Planned: a rewrite
       timed into the admission scan in the top-level testbench.
   * - PR-1
     - Each of a side's six FIFOs has its own pointer synchronizer, so one lane can
       start a slot later than the other five and the receiver assembles words from
       different positions. Simulation resolves all synchronizers together and hides
       it.
     - major
     - The six lane RAMs of a side share one write and one read pointer, so one frame
       controller starts all six lanes on the same slot.
     - The link side testbench (tb/link) resolves every synchronizer bit a random
       clock late and checks that all six lanes start on the same slot.
   * - PR-2
     - An object rewrite is acknowledged and marked resident while its last HyperRAM
       writes are still queued. A hyperram reset then loses them, and later pages
       print a mix of versions with every CRC-8 valid.
     - major
     - The engine takes the next frame only after the previous frame's writes are
       confirmed, so an acknowledge and a resident state always follow the confirmed
       writes. A write error leaves the sequence at that frame and requests replay.
     - The download testbench (tb/download): write errors on either burst leave the
       sequence at that frame and request replay. The top-level testbench's
       reset_hyperram_download scenario resets the hyperram domain during a write
       burst of object data, and the array then matches the case's image and the page
       that places the object prints clean.
   * - PR-3
     - A frame refused because its object is pinned either lets the rest of the
       object in, or blocks the sequence until the page prints, which can deadlock
       with a host that starts the press only after the next page has loaded.
     - major
     - A refused frame consumes its sequence number and is answered with a refused
       frame. A refused object start leaves the object resident and whole, and its
       data frames are refused as not loading.
     - The download Murphi model (make model), the model unit tests of refusals
       (model/tests), and the download testbench (tb/download), in which a refused
       rewrite of a pinned object leaves the old copy whole. The model unit tests of
       the ``Host`` check that it repeats a refused object once the object is
       released.
   * - PR-4
     - A corrupted length in a tile-row header selects the codes of another line. Every
       CRC-8 is valid, so the wrong lines print unflagged.
     - major
     - Every tile-row header carries a CRC-32 and its lengths must add up to the tile
       row's length. The fetcher checks both before it uses a length.
     - Model unit test of a header whose length selects another line, the
       corrupt_7_length case, and the scheduler testbench's corrupted header length
       (code 7) on the RTL.
   * - MR-1
     - Two updates of one directory entry in consecutive cycles: the second one's RAM
       read falls in the cycle of the first one's write, returns undefined data, and
       the single bypass from the write stage no longer holds that write.
     - major
     - A second bypass holds the previous cycle's write.
     - The directory pipeline Murphi model (make model), with the one-bypass variant
       failing as expected, and both counterexamples as directed cases in the
       directory testbench (tb/directory).
   * - MR-2
     - A refused frame is lost on the way to the host. The acknowledge that covers it
       looks the same as for an accepted frame, so the host never learns of the
       refusal.
     - major
     - Every acknowledge carries the session's count of refused frames, and a host that
       has seen fewer repeats the frames it covers.
     - The download Murphi model, with the variant without the count failing as
       expected, and the model unit tests of the ``Host``, in which refused frames
       that never reach it are found from the count and repeated.
   * - MR-3
     - A session start is resent, a core reset happens, and the late copy starts the
       session again after the engine has processed later frames, which are then
       processed twice.
     - major
     - The host sends nothing else of a session until its session start is
       acknowledged.
     - The download Murphi model, with the variant without the rule failing as
       expected, and the model unit tests of the ``Host``, in which only the session
       start leaves before its acknowledge, also after a time-out and a restart.
   * - MR-4
     - Page data accepted during the release pass of a page changes its placement list
       while the pins are being released, so one object is released twice and another
       stays pinned.
     - major
     - Page data is refused as page busy from the moment a page is queued until its
       release pass has ended.
     - The download Murphi model, with the variant that refuses only while queued or
       printing failing as expected.
   * - MR-5
     - With admission issuing a directory request every clock, fixed priority starves
       the band fetcher's lookup without bound.
     - minor
     - The download engine issues at most one request every 3 clocks and admission at
       most one every 2, so a lookup waits at most 3 clocks.
     - The directory pipeline Murphi model, with the every-clock variant failing its
       wait bound as expected.
   * - MR-6
     - A page places one object more than 8,191 times, never gets all its pins and is
       retried for ever.
     - minor
     - A page places one object at most 4,095 times, and a page that meets the pin
       limit is refused as a bad page.
     - Model unit test of admission at the pin limit.
   * - RR-1
     - The HyperRAM PHY in bank 7 and the left link side in bank 6 both take the
       left ECLK0, and a CLKDIVF must sit at the index of its edge clock, so the pin
       plan does not pack: bank 6 ECLK0 cannot reach CLKDIV0.
     - critical
     - The bank 6 edge clock enters through an ECLKBRIDGECS, which moves it to ECLK1
       and CLKDIV1.
     - Not yet covered. Planned: the CI pack of the whole design with every geared
       bank.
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
       (no band over its figure), the model's interference unit test, and the
       arbiter testbench ``tb_arbiter`` (fails on the former fixed priority and on a
       hold that does not drain). The streaming scenarios (``pause_stream``,
       ``rxc_short``, ``link_lost``, ``reset_hyperram_download`` and
       ``medium_pause_dense``) download during the page's fetch with no band over its
       figure (smallest margins 2,078 cycles in the short case and 17,753 under dense),
       and they check at every band start that at most one burst of ports 1 and 2 is in
       flight. Downloads while a page prints still run one write at a time (45.1 MB/s
       under dense, below the testbench's 46.5 MB/s).
   * - RR-3
     - A host that lost a refused frame repeats every frame that each later
       acknowledge covers, for ever, because its refused count never catches up.
     - major
     - When the host schedules the repeat it takes the acknowledge's count.
     - The download Murphi model (make model) asserts that every repeat caused by an
       acknowledge covers a refused frame still in the host's window. The variant
       download_ack_count_kept, without the rule, fails that assertion as expected.
       The model unit tests of the ``Host``: after a lost refused frame, the repeats
       acknowledged with the same count are not repeated again.
   * - RR-4
     - The HyperRAM read margin of 940 ps is measured to the middle of the RWDS
       transition. Measured to the eye edge it is 0.14 ns, and -0.26 ns after the
       assumed 0.4 ns of drift, because training runs only at start-up.
     - major
     - The budget script measures to the eye edge. The controller tracks the capture
       phase on every read with a phase detector on the RWDS slot half a beat from
       the captured one, moves the delay tap at idle points and hops to the other
       slot at either end of the taps. The tracked DQ margin is 305 ps through the
       drift (250 ps at least over 0 to 250 ps of duty-cycle distortion).
     - The drift runs of ``make -C tb/hyperram test``: the device model's output
       delay drifts by 400 ps, and four runs read every word with tracking, two of
       them through a slot hop. The same runs with ``TRACKING`` = 0 lose words and are
       checked to fail. The budget script fails on a tracked margin of zero or less.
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
     - Open. The pack of the whole design shows the warning once, and the board
       check of the read path (a phase sweep and a warm-up read) is not done.
   * - RR-6
     - A register reset of a link side ran the edge clock start-up again, which
       stopped the forwarded clock lane while the side was held and for 0.64 us
       after, against the head link plan.
     - major
     - The start-up sequences run at power-up and after a loss of lock only. A
       register reset releases the link logic alone.
     - The link testbench's clock_lane run (tb/link) times every edge of both clock
       lane pads, through the reset controller, the serializers and models of the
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
       80,212 bytes and 54,831 clocks (50.5%), and it prints clean.
   * - RR-8
     - A 4,032-byte line block leaves 5 words of a lane's 1,018-word code buffer, so a
       mask line of 24 bytes or more makes the segment overflow and stalls the lanes
       behind it.
     - minor
     - The whole segment (descriptor, mask line and line block) is limited to 1,018
       words, and a longer one is corrupt with code 7.
     - The scheduler testbench (tb/scheduler) on the RTL: segment_at_limit (a segment
       of exactly 1,018 words prints clean), long_segment and the case
       corrupt_7_segment (1,019 words, reported with code 7 against its line and the
       page spoiled from that band). The model's renderer and page builder check it
       too.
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
     - The wrappers' simulation define RME_SRAM_SCRAMBLE_IDLE, set in every unit
       testbench with an SRAM and in the top-level testbench, turns read data to noise
       after every clock without a read. The old side port fails the band store
       testbench and the old walker fails 22 of 30 scheduler cases with it.
   * - IR-2
     - A lane can report a corrupt tile only one clock before its band end marker.
       With several reports waiting, the spoil path through the scheduler is longer
       than the hand-over path through the merge units, so the sequencer could take
       the band for sending before the spoil arrives and send it unflagged.
     - major
     - The line sequencer takes a band 16 clocks after the last merge unit hands it
       over, which covers the longest spoil path with up to ten reports waiting.
     - The decoder testbench (tb/decoder, case corrupt_last) and the top-level
       testbench check that every report comes before its band end marker, and the
       top-level testbench checks that no spoil reaches the sequencer after its band
       was taken. No scenario puts ten reports in one clock.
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
