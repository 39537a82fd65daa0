Host sender frame rate over a raw socket
========================================

The download sender must keep the wire busy when the engine is idle. On the wire a
16-KB object is an object start, 16 data frames of 1,078 byte times and an object
end, so its data moves at 117.59 MB/s at most (117.52 MB/s with one session start
every eight objects, as in the specification's download rate table). A data frame
takes 8.62 us.

No board is attached to this machine, so the sender ran over a veth pair in a network
namespace of its own (``make -C host rate`` on commit 5078342, as root). A responder
process on the other end acknowledges in sequence order like the engine, with one
acknowledge for all the frames it finds waiting when it reads its socket. Each round
sends 256 objects of 16 KB (4,608 frames) in a session of its own with the window of
32 frames, and the figure is the object data over the time from the first frame to
the last acknowledge. The machine was shared with other work at a load average of 7
to 9 on 15 cores.

.. list-table:: Ten rounds a run, window 32
   :header-rows: 1

   * - Run
     - Median
     - Least
     - Most
     - Encode and send alone
   * - 1
     - 117.5 MB/s
     - 103.9 MB/s
     - 122.4 MB/s
     - 5.11 us a frame
   * - 2
     - 116.5 MB/s
     - 108.9 MB/s
     - 121.1 MB/s
     - 5.20 us a frame
   * - 3
     - 137.6 MB/s
     - 97.7 MB/s
     - 149.6 MB/s
     - 3.91 us a frame
   * - 4
     - 110.5 MB/s
     - 100.3 MB/s
     - 115.6 MB/s
     - 5.44 us a frame

Some lines of run 4:

.. code-block:: text

   sender: 256 objects of 16384 bytes, 4608 frames, wire rate of the object data 117.59 MB/s
   sender: encode 1.59 us a frame, encode and send 5.44 us a frame (183946 frames/s)
   round 1: 4608 frames in 41.8 ms, 110171 frames/s, 100.3 MB/s of object data (85.3% of the wire), sender cpu 8.25 us a frame, 1 resends, 0 replay requests, 0 refused
   round 5: 4608 frames in 36.3 ms, 127010 frames/s, 115.6 MB/s of object data (98.3% of the wire), sender cpu 7.86 us a frame, 0 resends, 0 replay requests, 0 refused
   rate: median 110.5 MB/s, least 100.3, most 115.6 over 10 rounds, against 117.59 MB/s on the wire

A veth pair has no wire rate, so a round can pass 117.59 MB/s. The figure shows what
the sender itself can do.

What limits it
--------------

The sender is bound by its own processor time. Its cpu time was 7.9 to 9.3 us a frame
in every round, 0 to 10% below the round's wall time a frame, against 8.62 us a frame
on the wire. Of that, encoding a frame takes about 1.6 us and the ``send``
call about 3.5 us, which on a veth pair includes the receiving side's kernel path. The
rest goes to reading and handling the acknowledges, about one for every one or two
frames, because the responder reads its socket often. A profile of the sender
(``cProfile``, one run of three rounds) showed the same order: ``send``, the sender's loop, encoding, ``recvfrom`` and the
parsing of engine frames.

The window is not the limit on a real wire. At 8.62 us a frame, 32 frames cover
276 us, well above the engine's confirmation delay of at most four frame times plus
the return of an acknowledge. On the veth pair a round with a 128-frame window gave a
median of 113.1 MB/s (least 94.2, most 116.7, five rounds), no better than with 32.
The one resend in run 4 means that no acknowledge came for 2 ms, most likely because
the responder process, on the same loaded machine, was not running.

What was not run
----------------

No real interface and no engine were on the other end, so the engine's pause frames,
the host interface's handling of them and the rate against the RTL were not measured
here. On a board the sender's cpu time a frame sits close to the wire's 8.62 us, so a
busy host can fall a few percent below the wire. Encoding every frame once before the
window opens would take about 1.6 us a frame out of the loop, and was not done.
