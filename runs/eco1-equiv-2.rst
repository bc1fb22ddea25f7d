eco1-equiv-2: the equivalence item of the ECO top, tried again
==============================================================

The ``tool:`` row of ``signoff/pending`` (``peregrine_fpi_eco1:equiv:registers``) was
tried again with the same sign-off command (signoff 1.6d). At commit 7ad9de2, in a build
folder without release 1.3's layouts, ``make lane-final lane-views``, ``make top-final``,
``make top-eco-layout`` and ``make eco1`` rebuilt release 1.1's layouts and ECO 1 on them
(8 threads), and then::

   signoff run signoff/peregrine_fpi_eco1.toml --only equiv -j 2 --out build/signoff/eco1-equiv-retry

gave, in 163 s::

   OPEN  equiv        5 of 6 items passed, 163 s
           error registers: 32 of 1610 registers' next states are undecided: u_latency_buffer.u_deframer.crc_q[0], u_latency_buffer.u_deframer.crc_q[10], u_latency_buffer.u_deframer.crc_q[11], u_latency_buffer.u_deframer.crc_q[12], u_latency_buffer.u_deframer.crc_q[13] and 27 more [open: tool: ...]
   SIGNOFF PARTIAL peregrine_fpi_eco1 (not signed off): 0 passed; open: equiv; ...

The same 32 CRC registers of the deframer stay undecided as in run eco1-2, and no other
point, so the row stands. These layouts were not compared with release 1.3's, whose build
is not kept here, and ``make eco1-undecided`` was not run on them.
