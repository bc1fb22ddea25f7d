eco1-equiv-3: the equivalence item of the ECO top, tried a third time
=====================================================================

The ``tool:`` row of ``signoff/pending`` (``peregrine_fpi_eco1:equiv:registers``) was
tried again. The installed sign-off command is still signoff 1.6d, as in run
eco1-equiv-2. At commit c31ed58 (documents changed in the working tree only), in a build
folder that held release 1.4's layouts and release 1.1's lane but not release 1.3's top,
``make top-final``, ``make top-eco-layout`` and ``make eco1`` rebuilt release 1.1's top,
its timing ECO stage and ECO 1 on it (15:02 to 17:01 UTC, at the committed thread
counts, beside other runs), and then::

   signoff run signoff/peregrine_fpi_eco1.toml --only equiv -j 2 --out build/signoff/eco1-equiv-retry3

gave, in 198 s::

   OPEN  equiv        5 of 6 items passed, 198 s
           error registers: 32 of 1610 registers' next states are undecided: u_latency_buffer.u_deframer.crc_q[0], u_latency_buffer.u_deframer.crc_q[10], u_latency_buffer.u_deframer.crc_q[11], u_latency_buffer.u_deframer.crc_q[12], u_latency_buffer.u_deframer.crc_q[13] and 27 more [open: tool: ...]
   SIGNOFF PARTIAL peregrine_fpi_eco1 (not signed off): 0 passed; open: equiv; ...

The same 32 CRC registers of the deframer stay undecided, and no other point, so the row
stands. This time the project's own comparison ran on the same layout and the same
undecided list::

   make eco1-undecided ECO1_POINTS=$PWD/build/signoff/eco1-equiv-retry3/equiv/points.txt \
     ECO1_LAYOUT_NETLIST=$PWD/build/signoff/eco1-equiv-retry3/layout/final.v

   eco_cones: 368 inputs, 186 outputs and 1632 registers in both netlists
   eco_cones: 32 of 32 endpoints have a cone of another structure
   eco_cones: 0 of them differ in 8192 random patterns
   eco_cones: BDDs prove 32 equal and show 0 different; 0 left to ABC
   eco_cones: all 32 endpoints compared are equal

in 20 s. The rebuilt release 1.1 top also served run frame-eco2-1. Its layouts were not
compared with release 1.3's, whose build is not kept here.
