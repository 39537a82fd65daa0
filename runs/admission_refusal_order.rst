Refusal order of the model and STATUS bit 5
===========================================

Two differences between the documents, the model and the RTL were settled after
release 2.0. The runs below are on commits f99dd92 (model), 38a0a40 (RTL) and d2fc191
(testbenches), with no uncommitted files other than these documents.

Refusal order
-------------

The specification (Admission) checks the header, the budget table's CRC, every band's
budgets and then each placement record. The scheduler's admission
(``rtl/scheduler/rme_scheduler_admission.v``) does the same. ``S_HEADER_TEST`` refuses
a bad header with reason 1 and otherwise starts the budget table. ``S_TABLE`` checks
each band's four words as they arrive and keeps the first failing band and budget
(``over_found``, ``over_band``, ``over_reason``), and on the table's CRC word it
refuses for the CRC (reason 2), then for that budget with the band as detail, and
only otherwise starts the records. ``S_RECORDS`` checks each record in list order
(CRC, zero bits, geometry, mask fields, order) and refuses the first failing one with
its list index as detail. A pin that fails for its limit refuses the page with the
index of that record (``pin_failed_index``) only after every record has passed.

The model checked the records before the budgets and gave only a one-word kind. It now
follows the specification, gives every refusal its reason and band or record, and
checks two conditions that only the RTL had: the table and list inside the page length
with the page inside the device (reason 1), and the first mask chunk ending inside the
page (reason 11). No existing case changes outcome. The case ``refuse_order`` has a
page that fails both a budget and a record.

.. list-table:: Page 1 of ``refuse_order`` (257 placements in band 1, record 5 with a reserved bit)
   :header-rows: 1

   * - Source
     - Reason
     - Band or record
   * - Model before (records first)
     - bad page, reserved bits
     - not given
   * - Model after, ``queue.txt``
     - 4 (placements)
     - band 1
   * - Scheduler testbench, ``refuse_order``
     - 4
     - 1
   * - Top level, status event 5
     - 4
     - 1

Page 2 gives reason 8 for record 40 in all three places after the change. With the
budget check moved back behind the records, ``model_test_admission_order`` failed in
``budgets_before_records`` (reason 9 where 3 to 7 and 14 were due) and ``rme_casegen``
failed page 1 of ``refuse_order``. Without the mask chunk end check,
``mask_chunk_past_the_page_end`` failed with ``admission 0, expected 1``.

STATUS bit 5
------------

The interface named bit 5 "a page is printing", but the subsystem drove it with the
line sequencer's page count, which rises in the cycles after admission, so the bit was
set before any top-of-form and fell only when the page's buffers were retired. A host
driving the press reads "printing" as a page that has started and not finished, and
bit 6 already shows an admitted page, so the RTL was changed and not the documents.
The line sequencer gives ``status_page_printing``, set while any page has been started
and has no page-done reported, and the register block reads it as bit 5.

.. list-table:: STATUS read by ``status_printing``
   :header-rows: 1

   * - When
     - Release 2.0 RTL
     - 38a0a40
   * - Before the page is queued
     - 0x00000019
     - 0x00000019
   * - After admission, before top-of-form
     - 0x00000079 (bit 5 set, error)
     - 0x00000059
   * - Line 4 of the page
     - 0x00000079
     - 0x00000079
   * - After the page-done status frame
     - 0x00000019
     - 0x00000019

A planted ``|queue_started`` in place of the flag failed the last read (0x00000039).
The sequencer equivalence proof against release 1.1 failed at first with ``Can't
match gate port status_page_printing_gate``. The reference now gets the same flag from
its own queue flags, so the proof shows that every other port is unchanged (8,419
equivalence cells proven, 0 unproven). It does not check the flag itself.

Runs
----

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - model build and ``ctest -j 4`` (``make model-test`` at 4 jobs)
     - 62 of 62 passed, ``release_identity`` with 31 cases, 217 files and
       202,737,290 bytes identical after taking out 7 refusal lines
     - 23 s (41 s with the release model built)
   * - ``make -C tb/scheduler test``
     - passed, ``refuse_order`` included
     - 45 s
   * - ``make -C tb/bandstore test`` and ``compare``
     - passed
     - 11 s and 5 min 12 s
   * - ``make -C tb/top JOBS=4 CI_JOBS=4 ci``
     - 55 passed, ``ten_reports`` the listed miss
     - 13 min at a load of 9, the simulator build included
   * - ``status_printing``, ``refuse_order`` alone
     - passed
     - 34 s and 20 s
   * - ``make -C tb/top DUT=stub`` with ``refuse_order``, ``status_printing``,
       ``spot_refuse_word6``, ``budget_limit``
     - passed
     - 4 min with the build
   * - ``make lint``, ``make xprop``, ``make synth``
     - passed; synthesis gives 52,341 LUT4 and 36,948 FF
     - 6 s, 7 min 40 s, 8 min 43 s

Not run: ``.ci/run`` as a whole, packing, the held RAM check, the planted bugs,
coverage, the netlist smoke test and place and route. The synthesis figure is not
compared with the release's, which comes from its own run.
