eco1-equiv-3: the equivalence item of the ECO top, tried once more
==================================================================

At commit 471dc96, with the same sign-off command (signoff 1.6d) and the layouts that run
eco1-equiv-2 rebuilt (release 1.1's top and ECO 1 on it, unchanged since)::

   signoff run signoff/peregrine_fpi_eco1.toml --only equiv -j 2 --out build/signoff/eco1-equiv-retry

gave the same result as runs eco1-2 and eco1-equiv-2::

   OPEN  equiv        5 of 6 items passed
           error registers: 32 of 1610 registers' next states are undecided: u_latency_buffer.u_deframer.crc_q[0], ... and 27 more [open: tool: ...]

The 32 CRC registers of the deframer stay undecided and no other point, so the
``tool:`` row ``peregrine_fpi_eco1:equiv:registers`` of ``signoff/pending`` stands.
``make eco1-undecided`` was not run again.
