Orsay-EQ verification
=====================

The top-level testbench drives the part that its design file names, through
its ports only, and compares every decision and phase error with the
reference model, channel by channel. The model runs each channel on its own,
so one set of vectors serves every run, whatever the starvation,
back-pressure or interleaving that the run applies.

Each tree has its own testbench, model and vectors. ``tb/orsay_eq_tb.sv``,
``model/`` and ``tests/cases/`` at the root serve ``orsay_eq_l2`` and the
root's RTL at three lanes, and ``release/1.2/`` holds the product's (see
`The product's bench`_). The sections below describe the root's bench, and
the product's follows it except where that section says.

Test vectors
------------

``model/gen_vectors.py`` writes each case into ``tests/cases/NAME/``. All
files are ``$readmemh`` text, one word a line. Each file opens with a comment
line that names the script, and the line numbers below count words only.

===============  ==================================================================
file             contents
===============  ==================================================================
``sizes.hex``    line 0: NS, samples per channel slot; line 1: ND, decisions per
                 channel slot; then for each channel c, line 2 + 2c the number of
                 samples it sends and line 3 + 2c the number of decisions expected
``config.hex``   for each channel c, 6 words from line 6c: enable (1 or 0), MODE,
                 STEP, GAIN, MSE_THR, SETTLE as written to the registers
``samples.hex``  line ``c * NS + s``: sample s of channel c as ``{I[9:0], Q[9:0]}``
``expect.hex``   line ``c * ND + n``: symbol n of channel c as
                 ``{perr[9:0], lock, dec_i[3:0], dec_q[3:0]}``
``coef.hex``     line ``c * 48 + t``: coefficient after the last symbol,
                 ``{I[15:0], Q[15:0]}``, FF taps 0 to 23 then DFE taps 0 to 23
``final.hex``    line c: the channel's mse after the last symbol
``timing.hex``   ``steady`` only, line ``c * ND + n``: the window start (bits 39:24)
                 and the NCO (23:0) that symbol n of channel c was decided with
===============  ==================================================================

A channel sends all its samples and is expected to decide exactly the listed
number of symbols, which is every symbol whose windows the samples fill.

Testbench
---------

The bench is one module, ``orsay_eq_tb``, built by Verilator with
``--binary --timing``. It instantiates the block as ``dut`` with its ports
only, ties ``scan_en`` and ``scan_in`` low, and feeds ``hready`` from
``hreadyout``. A few transfers of ``registers`` address another slave, which
answers without wait states while ours is idle, so ``hready`` still equals
``hreadyout``. A run is chosen with ``+test=NAME`` and ``+seed=N`` (default
1). ``+period_ns`` sets the ``core_clk`` period, and every listed run uses
1.0 ns.

``hclk`` runs at 2.5 ns with its edges offset by 0.37 ns, so the two clocks
never share an edge and meet at two different phases. Every input changes on
the falling edge of its own clock, and every output is read a tenth of a
period before the rising edge, so the zero-delay simulation has no races.

Stimulus
~~~~~~~~

The sample driver offers one sample at a time and holds it until it is
taken. It picks the channel at random among those with samples left, using
``$urandom`` seeded from ``+seed``. A run selects one of three input
patterns:

* always offered, a new sample in the cycle after the last one was taken;
* starved, where one offer in five is replaced by an idle gap of 1 to 60
  cycles;
* bursts of 20 to 40 samples of one channel in a row, as after a long
  framer stall.

``dec_ready`` is either held high, dropped at random (on average once in 16
cycles, for 1 to 30 cycles), dropped for long periods (low for 50 to 400
cycles, then high for 50 to 300), or held low with single-cycle pulses 12 to
28 cycles apart.

Checks
~~~~~~

Every decision and every phase error is compared bit for bit with the next
line of the channel's ``expect.hex``. A channel must decide exactly the
listed number of symbols, with exactly one ``perr_valid`` per symbol. Any
extra decision or phase error fails at once, and after the last one the bench
waits 600 cycles with ``dec_ready`` high to catch a late one. It then reads
the ``MSE`` register of every channel against ``final.hex``, checks that
``STATUS`` shows exactly the enabled channels active and no start pending,
and reads coefficients through ``RB_CMD``, ``RB_STATUS`` and ``RB_DATA``
against ``coef.hex``. The ``workload``, ``starve``, ``restart``, ``lone``,
``burst``, ``constant`` and ``leak`` runs read all 48 taps of every channel that
decided. The other runs read the reference tap (FF tap 6) and five random
taps of every such channel.

The AHB-Lite master makes single transfers with the bus idle between them,
except in the pipelined sequences of ``registers`` and ``backpressure``,
where each address phase is driven during the data phase of the transfer
before it. Every access must complete within 64 ``hclk`` cycles of
presenting its address, a readback must report done within 64 reads of
``RB_STATUS``, and an ERROR must take its two-cycle form. Every configuration
write is read back.

After every edge at which ``core_rst_n`` is low, and for the four cycles of
the stretched reset after it, ``cin_ready``, ``dec_valid`` and ``perr_valid``
must be low. From a core reset until the channels are enabled again, no
decision or phase error may appear.

On a mismatch the bench prints the time, the cycle, the channel, the symbol
number and the expected and received values, then ``BENCH FAIL`` with the
same text, and stops. A run also fails when no sample, decision, phase error
or AHB access completes for 10,000 core cycles, and when it is still going
after 250 us of simulated time. A passing run ends with ``BENCH PASS``.

Runs
----

Every run starts from a reset of both domains and reads ``CONFIG`` for the
lane count. Every run but ``registers`` then writes and reads back each
channel's configuration (from ``config.hex``, or from the bench's own table
in ``constant``), enables the channels and streams the samples.

==================  ========  ============================================  =====================
run                 case      what it does and checks                       review findings
==================  ========  ============================================  =====================
``workload``        mixed     eight channels, samples always offered,       DR-1
                              ``dec_ready`` high; measures the throughput
                              and is the activity for power
``starve``          restart   random input starvation and random            DR-1, DR-14
                              ``dec_ready`` back-pressure
``backpressure``    restart   long ``dec_ready`` low periods, posted        DR-5, DR-6
                              readbacks requested during a stall
``restart``         restart   MSE restarts, samples always offered,         DR-1, DR-14
                              random back-pressure
``enable``          restart   channels disabled and re-enabled in           DR-1, DR-4, DR-15
                              mid-traffic, once during a stall with the
                              channel's symbol in flight
``core_reset``      restart   three core resets in mid-traffic              DR-3, DR-16
``fabric_reset``    restart   35 fabric resets in mid-traffic               DR-3, DR-17
``lone``            lone      one channel, samples always offered;          DR-12, DR-26
                              measures its issue interval
``burst``           restart   bursts of 20 to 40 samples of one channel     DR-13, DR-14
                              with random back-pressure
``constant``        bench     eight channels, each sent one sample over
                              and over, checked against the bench's own
                              calculation, with random back-pressure
``registers``       none      reset values, field widths, access rules,
                              pipelined transfers
``stall_sweep``     restart   readbacks, core resets and decisions taken
                              at every phase of the slot while the FIFO
                              is nearly full (see `Mutants`_)
``steady``          steady    three clean channels at the reset             DR-27
                              configuration; the sampling instant after
                              lock and the issue window
``dropped_read``    steady    a read dropped by a fabric reset, followed    DR-28
                              by three kinds of access
``leak``            leak      coefficient leakage, held passes and
                              ties-to-even rounding on eight channels,
                              random back-pressure, freezes over leak
                              and held passes
==================  ========  ============================================  =====================

Only ``workload`` runs the long ``mixed`` case. The runs with eight channels
of vectors use the ``restart`` case, which has about 150 symbols per channel,
because the RTL simulates at about 30 us of simulated time per second and all
runs together must finish within 40 seconds. Before the runs of release 1.5's
repairs they took about 23 seconds at three lanes and 29 at two.

``design.json`` lists the runs as ``+test=workload``, ``+test=starve
+seed=1``, ``+test=backpressure``, ``+test=restart``, ``+test=enable``,
``+test=core_reset``, ``+test=fabric_reset,dropped_read``,
``+test=lone,constant,clamp``, ``+test=burst,leak +limit_ns=400000``, ``+test=registers,steady
+limit_ns=400000``, ``+test=stall_sweep`` and
``+test=freeze,freeze_reset``. The mutant check takes at most twelve runs, so
a new test has to join one of these (``+test=`` takes a list, and each test
after the first starts from a reset of both domains). ``steady`` and
``dropped_read`` join ``registers`` and ``fabric_reset``, and the
``limit_ns`` plusarg lifts that run's watchdog (15,625 slots, 250 us at three
lanes) to 400 us, since ``steady`` alone runs 259 us at three lanes. The ``clamp`` case
drives the loop integrators of channels 2 and 5, which lie in different
history banks at two lanes, into the upper and the lower clamp, with samples
always offered, random back-pressure and all 48 taps read back.

``leak`` joins ``burst``. Its case sets MU_FF and MU_FB per channel, so that
FF taps leak from every fourth to every 512th pass and DFE taps from every
pass to every 2048th. Channels 0, 1, 2, 5, 6 and 7 have step sizes of 12 to
15, and between them the bench sees held and update passes of both kinds of
tap at MU 12, 13, 14 and 15, passes in which the FF taps hold while the DFE
taps update (channels 1, 2 and 5) and the reverse (channels 0 and 7), and the
DFE leaks of MU_FB 12 in pass 256 (channel 0), of MU_FB 13 in pass 512
(channel 1), of MU_FB 14 in pass 1024 after a restart (channel 7) and of MU_FB
15 in pass 2048 (channel 6). Channel 6, at MU_FF 15, also leaks its reference
tap alone in pass 1024 and with its DFE taps in pass 2048, and the model check
shows that the case's results change when the reference tap leaks with the
other FF taps instead. Channel 1 is frozen over held passes, and its
held set is read at the clear. The model check shows that the case reaches
each corner of the leak, of the held passes and of the ties-to-even rounding
(see ``model/README.rst``). Note that an FF tap at MU_FF 12 to 15 first leaks
in pass 4096, 8192, 16384 or 32768, beyond this run, so only the model check
covers those leaks, on longer streams of channels 2, 5, 1 and 6 in the model
alone. Because no bench run reaches pass 4096, the bench cannot tell the
15-bit pass counter from a 12-bit one. Channel 2 is frozen over leak passes,
so the run uses the freeze schedule, and its held set is read while frozen and
again at the first clear. Channel 7 takes an MSE restart at symbol 184 and
then runs 1,142 symbols at MU_FF 9, so its FF taps leak in passes 512 and 1024
counted from the restart before all its taps are read back. A pass counter
that goes wrong in bit 8 after a restart moves these leaks to passes 256 and
768, and only this channel shows it. Channel 6 decides 2,057 symbols, 730 more
than any other channel, so the run takes about 315,000 cycles at two lanes and
269,000 at three, and its entry raises the watchdog to 400 us
(``+limit_ns=400000``).

Back-pressure and posted readback
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``backpressure`` channel 0 gets three samples in ten, so it finishes while
the other channels still have most of their samples, and its coefficients
are final. The bench then holds ``dec_ready`` low until at least six phase
errors have left and none has followed for 64 cycles, which means that the
FIFO is full and the pipeline stalled. It writes ``RB_CMD`` for a random tap
of channel 0 and reads ``RB_STATUS`` four times over about 40 ``hclk``
cycles. Done must stay clear while the stall holds, and every access must
still finish within its bound. After ``dec_ready`` rises, done must come and
``RB_DATA`` must match ``coef.hex``. The run needs at least four such
readbacks.

Every second stalled readback is replaced. The bench writes ``RB_CMD`` for
FF tap 6 of a random running channel and, pipelined right behind it,
``RB_CMD`` for the random tap of channel 0, which is never FF tap 6. Done must
then refer to the second request, so ``RB_DATA`` must match channel 0's tap
and not the reference tap of the first request.

After the readbacks the bench stalls the pipeline once more, and the framer
then takes single decisions, one every 12 to 28 cycles, for 3000 cycles.
That is a little slower on average than one decision per slot, so the FIFO
stays nearly full and the stall rises and falls many times. The run then goes
back to long low periods.

Note that this varies when the stall rises and how long it lasts, but not
where in the slot it holds the pipeline. The stall is raised only by the
decision write that fills the FIFO, and decisions are written at one fixed
cycle of the slot, so every stall stops the slot counter at the same value.

Enable and disable
~~~~~~~~~~~~~~~~~~

``enable`` first disables channel 3 at 15% of the run and keeps sending its
samples, which the block must drop. After the disable, the channel may finish
at most the one symbol in flight, and its decisions must continue its expected
sequence. Over the next 2000 cycles the other channels must decide at least
90% of one symbol per slot. The bench then stops sending channel 3, waits
until none of its samples is on offer and 12 samples of other channels have
been taken, so that none of its old samples is left in the input FIFO. It
then re-enables the channel and sends its samples again from sample 0, and
its decisions must match the vectors from symbol 0.

The second part re-enables a channel while its old symbol is in flight and the
framer holds ``dec_ready`` low. The bench stops feeding channel x as it drops
``dec_ready``, waits for the stall, and steps the pipeline one decision at a
time with one-cycle pulses of ``dec_ready``. It stops when no sample of x is
on offer, 12 samples of other channels have been taken since x's last one,
and the last phase error came from channel x - 1. Round-robin issue then
places x's next symbol in flight. It disables and re-enables x, releases
``dec_ready``, and confirms that exactly one more phase error of x's old
sequence came out. The channel then restarts from sample 0 and must match from
symbol 0. The run tries channels 5, 6, 1 and 7 in turn and fails if none had a
symbol in flight.

Core reset
~~~~~~~~~~

``core_reset`` resets the core three times, each time restarting all channels
from sample 0 and checking them bit-exact from symbol 0:

#. A reset of about 100 cycles that starts while a write of ``CHAN_EN`` is
   open. During the reset a read and three writes must get ERROR. In the first
   ``hclk`` cycle after the reset a write of ``STEP`` is presented. Either
   response is allowed, but ``STEP`` must then hold the written value after
   OKAY and its reset value after ERROR. ``CHAN_EN``, ``STATUS`` and
   ``RB_CMD`` must read zero, so neither the open write nor a refused one was
   performed.
#. A one-cycle reset while ``dec_ready`` is held low and the pipeline is
   stalled, with a write of ``RB_CMD`` open across it. ``RB_CMD`` must then
   read zero. No stale decision or phase error may leave when ``dec_ready``
   rises.
#. A one-cycle reset during a stall, followed by the ``STEP`` write in the
   first ``hclk`` cycle as in the first case.

Fabric reset
~~~~~~~~~~~~

``fabric_reset`` keeps all eight channels running with random back-pressure
and checks them bit-exact throughout, while ``hresetn`` is pulsed. A master
in reset drives no defined write data, so the bench changes ``hwdata`` to
another legal ``RB_CMD`` value (``0x00011705``) whenever it lowers
``hresetn``. A write left open must then be performed with its own data or
not at all. The resets are:

* eight one-cycle resets 0 to 3 cycles after a read has completed, while its
  acknowledge is still returning through the crossing. The read presented in
  the first ``hclk`` cycle after ``hresetn`` rises must return OKAY and the
  value of its own register, which differs from the previous read's data
  (``ID``, ``CONFIG`` and ``CHAN_EN`` in turn);
* eight one-cycle resets 0 to 3 cycles after a write of ``RB_CMD`` has
  completed. The first read after the reset must return that write's value,
  and a following write and read must return the new value, so the old write
  was not performed again;
* ten resets with a write of ``RB_CMD`` open, placed 0 to 9 cycles into its
  data phase, the last one 12 cycles long. The first read after the reset
  must return either the old value or the written one, and the written one
  if the write had completed OKAY;
* eight one-cycle resets in the second cycle of a write's data phase, while
  its request crosses to the core, each after an idle gap of 8 or 9 cycles in
  turn, so that the reset meets the core clock at both of its phases. The
  first read after the reset must return the old or the written value;
* a 12-cycle reset with a read open, followed by a read of ``ID``.

Registers
~~~~~~~~~

``registers`` checks ``ID``, ``CONFIG`` (8 channels, the design file's lane count) and the
reset value of every register. It writes ones, zeros and a pattern that
differs per channel to every RW* register and reads back the stored bits,
including the floor of ``STEP`` at ``0x100000``. It then writes
``0x00000000``, ``0xFFFFFFFF``, ``0x55555555`` and ``0xAAAAAAAA`` in four
rounds, each channel one value ahead of the channel before. In each round all
forty RW* registers are written before any is read, in rising address order
in one round and falling order in the next, so a write must leave the other
registers of its channel unchanged. ``CHAN_EN`` takes the same four values,
with ``STATUS`` following, and ``RB_CMD`` takes ``0x55555555`` and
``0xAAAAAAAA``. With channels 1, 3, 4 and 6 enabled, writes to their RW*
registers must get ERROR and change nothing, while the others must get
OKAY. ``RB_CMD`` must keep only its fields, refuse taps 24 to 31, and report
done with the pipeline idle. Reads and writes to unmapped and misaligned
addresses, and transfers of any size but a word, must get ERROR and change
nothing. Writes to the read-only registers (``ID``,
``CONFIG``, ``STATUS``, ``RB_STATUS``, ``RB_DATA`` and the ``MSE`` of every
channel, active or not) must get OKAY, as the interface gives, and leave
their contents unchanged.

The run also makes a pipelined sequence of fifteen transfers, with reads
right behind writes to the same register. Three of the transfers address
another slave on the bus (``hsel`` low with ``htrans`` NONSEQ, on the
addresses of ``GAIN``, ``MODE`` and ``CHAN_EN``). That slave answers at once,
and ours must neither respond nor change a register. Every other transfer
must get OKAY, and every read the value written before it.

Constant input
~~~~~~~~~~~~~~

The vectors seldom drive y beyond the outer decision levels, where the slicer
computes its error on a path of its own, and almost never on a 64-QAM
channel. ``constant`` sends every channel a single sample over and over, and
the bench computes the expected results itself. Every row of the resampler
table sums to 2048, so both T/2 samples of every symbol equal the input
sample. The filter, LMS update, slicer, stop-and-go gating, phase error,
timing loop and MSE monitor are then integer arithmetic that the bench
follows symbol by symbol, as the specification gives it, including the MSE
restart. The case is built in the same form as the case files, so the usual
checks apply, with all 48 taps of every channel and the final MSE.

With the reference tap at unity, y is about four times the sample from the
fourth symbol on, when the sample reaches the reference tap. Channel 0, for
example, then has y_q near -1100, more than half a level spacing below the
lowest 64-QAM level (-896), and its LMS update brings y_q back over the next
few symbols. Channel 4 has y = 2009 - j910 with the decision value
240 - j240, which drives the phase error into saturation.

=======  ============  =======  ================================================  =======
channel  sample I, Q   mode     settings that differ from the reset values        symbols
=======  ============  =======  ================================================  =======
0        100, -275     64-QAM   LOCK_THR 640, RESTART_THR 4800, SETTLE 100        122
1        -275, 100     64-QAM   as channel 0                                      122
2        280, 150      64-QAM   as channel 0, MU_FF 8, MU_FB 9                    122
3        -120, 275     64-QAM   as channel 0, SETTLE 40, STEP 0x24CCCD            127
4        500, -230     256-QAM  none                                              122
5        -60, -280     256-QAM  RESTART_THR 100, SETTLE 30                        122
6        -270, 45      256-QAM  MU_FF 7, MU_FB 8, KP 3, KI 8                      122
7        35, 265       256-QAM  STEP 0x280000, LOCK_THR 400, SETTLE 60            117
=======  ============  =======  ================================================  =======

Each channel is sent 300 samples. Channel 5 restarts four times, and
channels 0, 1 and 7 lock.

Steady channels
~~~~~~~~~~~~~~~

The ``steady`` case holds three clean 256-QAM channels (3, 5 and 7) at exactly
2.4 samples per symbol, without noise or echoes and with every register at its
reset value, for about 3,000 symbols each. Nothing in these signals moves the
sampling instant, so after lock it must hold still. The instant of symbol n
is its window start plus the NCO fraction, less 2.4 n samples. The model gives
the window start and the NCO of every symbol (``timing.hex``), and while the
decisions and phase errors match, they are also the RTL's.

``steady`` streams the case with samples always offered and ``dec_ready``
high, and checks every output bit for bit. Each channel must lock and stay
locked without a restart, and the mean of its instant over 64 symbols must
stay within 0.04 samples of its value at lock. Three times per channel, at
symbols that differ between the channels, the bench holds the channel one
sample short of what the model says the next symbol needs. The symbol must not
be decided within four lone-channel intervals, and once the sample is sent it
must be, which ties the RTL's window to the model's at the ports.

The model check (``make model-check``) holds the same rule on the model and
adds a long run, the stream of channel 3 carried on for 150,000 symbols, whose
mean over 256 symbols must stay within 0.1 samples of its value at lock,
without a restart. On the release 1.6 model the largest walk of the
64-symbol mean in ``steady`` is 0.004 to 0.018 samples, and the long run's
256-symbol mean stays within 0.021 samples, without a restart.

Long runs
~~~~~~~~~

A clean channel must stay locked for good, which a bench run cannot show.
``make long-run`` (outside CI) runs the model's arithmetic
in C (``model/long_run.c``), after checking it symbol by symbol against
``orsay_model.py`` on streams with echoes, noise, restarts, freezes and
saturation. Ten clean and noisy streams of both modes (roll-off 0.12 to 0.18,
first instant 0 to 0.75 symbol, noise of sigma 2 sample units on four of them)
run for 50 million symbols each. A stream fails when it restarts or loses lock
after its first lock, when the decision delay slips, when its feedback energy
or FF ripple passes a ceiling or rises from the first half of the run to the
second, when its mean pw rises, or when its sampling instant or the centre of
its FF response moves too far. The run also sweeps acquisition over 72 clean
channels and measures what the leakage costs on noisy channels and on channels
with micro-reflections.

``make long-run`` then runs every step size from 12 to 15, for MU_FF and MU_FB
together and for each with the other at its reset value, on clean streams and
with noise of sigma 2 to 5 sample units, in both modes (``steps``, 124 streams
of 200 million symbols, about 20 minutes on 14 cores). Noise moves the
coefficients more and more slowly at these step sizes, so the limits are
wider than those of the ten streams above. Last, ``echoes`` runs a clean
256-QAM channel with an echo of 0.08 at 10 symbols for 1 billion symbols at
MU_FF 11 to 15 with MU_FB 11, at MU_FB equal to MU_FF from 12 to 15 (three or
four seeds, first instants and roll-offs each) and once at 8/11, 9/11, 10/8,
10/9, 10/10 and the reset gains. Such a stream must lock, make no wrong
decision in lock, never restart after its first lock, keep the echo in its DFE
tap (feedback energy at least 3.2e-3) and, from symbol 10 million on, hold its
instant within 0.2 symbol and its FF centre within 0.25 tap. ``runs/long-1.rst``, ``runs/long-2.rst`` and ``runs/long-3.rst`` have
the figures.

Dropped read
~~~~~~~~~~~~

``dropped_read`` runs the channels of ``steady`` and first writes every RW*
register of the idle channels, and ``RB_CMD``, with values of its own. Once
the running channels have locked, it repeats one sequence six times. A write
of 0x00123456 to ``STEP`` of channel 0, which is idle, leaves that word in the
slave's write data. A read of channel 0's ``GAIN`` is then dropped by a
one-cycle fabric reset right after its request has risen, and in the first
``hclk`` cycle after the reset comes one of three accesses to ``CHAN_EN``: a
halfword write or a misaligned write, both answered ERROR, or a write of its
own value, answered OKAY. Each kind runs at ``hclk`` periods of 1.0 and
1.25 ns. After each sequence every register must read as the bench left it,
and the running channels must stay active and locked with no start pending.
At the end they must go on bit for bit for 48 more symbols.

The running channels are those whose bits the old write data (0x56) lacks.
The fault of release 1.4 could perform the dropped read as a write of that
word to ``CHAN_EN``, which would stop them and start the others.

Figures
-------

==================================  =============================================================
figure                              meaning
==================================  =============================================================
``msym_per_s``                      ``workload``: decisions per microsecond of simulated time,
                                    from the time every channel has decided four symbols to the
                                    time the first channel's last sample is taken. The run fails
                                    below the part's goal (55.6 at three lanes, 37.53 at two).
``lone_interval_cycles``            ``lone``: the longest spacing between two decisions over the
                                    same window. The run fails above 64 at three lanes and 72 at two.
``cycles``                          core cycles of the run
``ahb_longest_access_cycles``       the slowest AHB access of the run, in ``hclk`` cycles
==================================  =============================================================

Mutants
-------

The mutant check of ``signoff`` draws 30 mutants over all modules and 20 more
in control logic, and the runs must catch at least 26 and 14 of them. On
release 1.2 (``signoff-7``) the twelve runs caught 29 of the 30 and 19 of the
20, and the analysis below is of that draw. The check sets two mutants
aside as changing only unused logic and draws new ones in their place:
``lane_combiner.v:89`` always, and ``lane_history.v:186`` when its analysis
finishes in time. When it does not, that mutant counts as a survivor and the
first figure drops by one.

Where the stall holds
~~~~~~~~~~~~~~~~~~~~~

Most of the survivors act only while the stall holds the pipeline, so it
matters where in the slot that can happen. The stall register is loaded with
the FIFO's ``full_next``, which is high in two cases: a decision is written
while six entries wait behind a valid output register and none is read, or
seven wait and none is read. Seven can only be reached through the first case,
and while the stall holds no decision is written. So the stall rises only in
the cycle after a decision write. Every register between the issue and the
FIFO write advances on the same enable as the slot counter, and a core reset
clears all of them together with it, so with three lanes decisions are
written in slot cycle 12 and every stall holds the slot counter at 13.
``dec_ready`` decides whether the stall rises and how long it holds, never
where. Readback, ``CHAN_EN``, input starvation and the fabric reset change
what a slot carries or nothing in the core, but not when the slot runs.

We checked this with a probe bound to the design outside the bench (the bench
itself may not reach inside the design), which counted the stalled cycles at
each slot value. Over ``backpressure``, ``enable``, ``core_reset`` and
``stall_sweep`` it saw 12,156 stalled cycles, every one at slot value 13. The
other eight runs never stall. Note that this includes ``starve``,
``restart``, ``burst``, ``fabric_reset`` and ``constant``, whose random
``dec_ready`` drops (1 to 30 cycles, about once in 16 cycles) never let the
FIFO fill.

``stall_sweep`` was written to move the stall. It runs the ``restart`` case
and checks every decision and phase error as the other runs do. It drives
each source in turn:

* up to 300 coefficient readbacks of random channels and taps, a random 0 to
  7 ``hclk`` cycles apart, while ``dec_ready`` pulses 3P/4 to 7P/4 cycles apart
  keep the FIFO nearly full and the stall rising in most slots. They stop
  once three quarters of the case is decided, so that samples are left for
  the next part;
* one-cycle core resets 0 to P - 1 cycles after a phase error with the
  pipeline running, so that they fall on every cycle of the slot, and at the
  odd offsets again with it stalled, each followed by a new configuration and
  a restart of every channel from sample 0;
* single decisions taken 1 to 2P cycles apart, three at each spacing, from a
  full FIFO;
* ``dec_ready`` high for 1 to 3P/4 cycles, each time after the FIFO has filled
  again;
* 3000 cycles of single decisions 3P/4 to 7P/4 cycles apart, then random
  back-pressure to the end, and all 48 taps of every channel read back.

Disabling a channel during a stall is left to ``enable``. None of this moved
the stall off slot value 13, but the readbacks do reach the case that catches
``lane_register.v:29`` below. With seeds 1 to 8 the probe saw it in every
run, for 11 to 44 stalled cycles each. The readbacks of a running channel are
checked for done only, since the vectors give final coefficients only. The
run takes about 3 seconds.

Survivors
~~~~~~~~~

=========================  ======================================  =============================================
place                      change                                  what catches it, or why nothing can
=========================  ======================================  =============================================
``lane_history.v:186``     lane 1's register that marks an         Not reachable. During a stall the register
                           issued history read also loads while    takes early the value that it would take at
                           the stall holds                         the next advance, so ``arriving`` gets it a
                                                                   cycle early. The two differ only when lane
                                                                   1's reads begin or end at the edge into the
                                                                   stall, and they do so only at the edges into
                                                                   slot cycles 0 and 8. The stall always holds
                                                                   at 13.
``mem/sample_ram.v:26``    bit 4 of the address held for the odd   Not reachable. The held address reaches the
                           history macro stuck at 0                macro only while the stall holds and the
                                                                   last cycle that advanced had a resampler
                                                                   read. The resampler reads in slot cycles 0
                                                                   to 7, and that cycle is always 12.
``lane_register.v:29``     the clock gate of the upper half of     ``stall_sweep``. We had taken this for a
                           lane 2's coefficient word always open   power-only change, but a readback may read
                                                                   the macro in slot cycle 12, the free cycle
                                                                   after the pass has read a word in cycle 11.
                                                                   If that cycle's decision fills the FIFO, the
                                                                   pipeline holds with the select stage about
                                                                   to take the word's second tap from the upper
                                                                   half of the word register. With the gate
                                                                   open, that half takes the readback word
                                                                   during the stall, and the pass filters and
                                                                   updates with a wrong coefficient.
``eq_lane.v:407``          lane 2's gradient partial products      Equivalent, power only. The partial products
                           loaded in every cycle that advances     feed only the product register, which loads
                                                                   in an advancing cycle with ``product_valid``
                                                                   set. That flag was set at the previous
                                                                   advancing edge only if ``multiply_valid``
                                                                   was set there, and the partial register
                                                                   loaded at that same edge in the RTL too.
                                                                   Only stalled edges lie between, where
                                                                   neither loads, so the products are the same.
``lane_combiner.v:89``     the channel number beside y loaded in   Set aside by the check. It then changes only
                           every cycle that advances               while ``y_valid`` is low, and nothing reads
                                                                   it then.
=========================  ======================================  =============================================

Not covered
-----------

The scan ports are held low. Scan is covered by the scan shift simulation,
and unknown outputs after reset by the four-state Icarus run. A coefficient
read during a run can only be compared where its channel has
finished, since the vectors give the final coefficients only. ``STATUS``
lock bits are not compared, because a symbol that sets the lock or triggers a
restart changes them after its own ``dec_lock`` was sent.

Adaptation freeze
-----------------

Both parts have the freeze in their RTL, and both benches run it. It came in
as the metal change of release 1.3, whose bench was a patched copy of release
1.2's, and those patches are now merged into the sources of both trees. The
model takes a list of frozen symbol ranges per channel: a frozen symbol
updates with a zero error and takes no MSE restart, while mse, count and lock
go on. With nothing frozen the freeze changes no result, and when it came in
the three earlier cases regenerated unchanged. The case ``freeze`` gives,
besides the usual files, the frozen ranges, the coefficient set held through
each range, the samples that each symbol needs and the monitor state after
each symbol.

The signoff command allows 12 bench runs, so ``freeze`` and ``freeze_reset``
share one entry of each design file.

==================  =========================================================================
run                 checks
==================  =========================================================================
``freeze``          DR-18: channel 2 frozen under random starvation and back-pressure; the
                    settled bit is polled, all 48 pairs are read twice while the channel runs
                    and compared with each other and with the model. A freeze set during a
                    stall on three channels, with a symbol in flight: the settled bit reads 0
                    until that symbol, which completes with its own error, has retired.
                    DR-20: channel 6 driven to mse 3066 over RESTART_THR 1500 while frozen;
                    coefficients, lock and mse hold, and the first symbol decided after the
                    clear restarts. A channel frozen before its enable, single-symbol
                    freezes, a channel frozen to its end, and outputs bit for bit against the
                    model while freezes come and go on several channels
``freeze_reset``    a core reset with channels 3 and 5 frozen (writes and reads during it get
                    ERROR, FREEZE and the other registers read 0 after it, and a FREEZE write
                    in the first cycle after it gets ERROR); a fabric reset with a channel
                    frozen keeps FREEZE, and a FREEZE write in the first hclk cycle after it
                    is performed
``registers``       DR-22: CONFIG bit 16 reads 1, 0x01C is mapped, and 0x024 and the other
                    unmapped addresses still get ERROR
==================  =========================================================================

To know which symbol a freeze reaches, the bench gives the channel one sample
fewer than the next symbol needs, waits until the channel's phase errors show
that every earlier symbol has been decided, and only then writes ``FREEZE``.
Apart from the three stall cases, freezes are therefore set with the channel
held, and a freeze that lands at a random issue time is not compared bit for
bit. The core reset with channels frozen is one long reset, not a one-cycle
reset during a stall. A FREEZE read right behind a write in a pipelined
sequence is not tested. A write left open across a one-cycle fabric reset was
seen only as not performed.

The two-lane part
-----------------

The root's testbench serves both lane counts. Each design file names the part
in the ``defines`` of its bench section: ``ORSAY_TOP`` is the module that the bench
instantiates as ``dut``, and ``ORSAY_LANES`` is its lane count. ``design.json``
gives ``orsay_eq_l2`` and 2. ``design_lanes3.json`` gives ``orsay_eq`` and 3,
and only ``signoff/orsay_eq_lanes3.toml`` reads it, for the head's three-lane
bench. A bench built without the two defines does not compile. After the reset
of both domains the bench reads ``CONFIG`` and fails unless bits 7:0 equal
``ORSAY_LANES``, and it fails on a lane count outside 2 to 4.

Every bound that follows the pass is taken from ``P = 48 / ORSAY_LANES``, so
the three-lane values are the ones the bench held before:

=================================  ==========================  ===========  ===========
bound                              rule                        three lanes  two lanes
=================================  ==========================  ===========  ===========
``workload`` rate, at least        the part's goal             55.6 Msym/s  37.53 Msym/s
``lone`` interval, at most         ceil((P + LANES + 39) / P)  64 cycles    72 cycles
                                   slots
core resets of ``stall_sweep``     offsets 0 to P - 1          16 and 8     24 and 12
                                   running, odd ones stalled
single decisions of                1 to 2P cycles apart        1 to 32      1 to 48
``stall_sweep``
``dec_ready`` releases of          1 to 3P/4 cycles            1 to 12      1 to 18
``stall_sweep``
framer pulses (``backpressure``,   3P/4 to 7P/4 cycles apart   12 to 28     18 to 42
``stall_sweep``)
no phase error, taken as a stall   4P cycles                   64           96
quiet after one stepped decision   3P cycles                   48           72
hang watchdog                      625 slots                   10,000       15,000
quiet wait at the end of a case    75P/2 cycles                600          900
retire wait of the freeze runs     3P/2 cycles                 24           36
time limit of a run                15,625 P ns                 250 us       375 us
=================================  ==========================  ===========  ===========

The two-lane goal is seven Annex B 256-QAM channels (7 x 5.360537 Msym/s),
measured as on the product with all eight channels of ``mixed``. The lone
interval is the specification's, every fourth slot at three lanes and every
third at two. A probe bound to the design outside the bench saw the results
stored 63 cycles after the pick at two lanes and 56 at three, which is P +
LANES + 35 cycles after the slot boundary as the specification derives. The
bench itself sees only the decisions, and holds the interval. The ``lone``
run also prints how many decisions came at each spacing, and every one of the
139 came 64 cycles apart on the product and 72 on the two-lane part.

The ``workload`` run reads all 48 taps of all eight channels through
``RB_CMD`` and ``RB_DATA`` and compares them with ``coef.hex``, on both parts.
This includes FF tap 20 of channel 5, which at two lanes is word 84 of lane 1's
``fakeregfile_128x64`` (channel x 16 + pair 4). In ``mixed`` 370 of the 384
coefficient words differ from every other word, so a readback that reaches the
wrong word shows as a mismatch.

At two lanes the decisions are written in slot cycle 3, so every stall holds
the slot counter at 4 (the same probe saw 5,621, 7,022 and 5,372 stalled
cycles in ``backpressure``, ``stall_sweep`` and ``freeze,freeze_reset``, all
at slot value 4). The input buffer writes the resampler history in slot
cycles 7 to 22, so no stall ever holds a history write there, unlike at three
lanes, where the stall holds at 13 inside the write turn of 7 to 14.

Paced framer
~~~~~~~~~~~~

The specification lets the stall rise only when the decision FIFO will be
full. The end
of ``backpressure`` checks that it never rises earlier. With three decisions
waiting, the framer takes one every P - 1 and P + 1 cycles in turn, on average
as fast as the pipeline decides, for 100 slots. Every phase error leaves at
the same cycle of its slot, so while nothing stalls, each follows the one
before by a whole number of slots, and one stalled cycle breaks that. The run
fails on such a spacing, and also if more than five decisions ever waited or
fewer than 50 phase errors came out. The bench saw 96 phase errors in the
window at three lanes and 100 at two, with at most four decisions waiting.

Results
~~~~~~~

These figures were taken on the RTL of release 1.4, before the repairs of
release 1.5, and every run passed at both lane counts. The two-lane figures
are those of the bench in ``signoff-11``. In ``signoff-12`` the product's bench
gives 60.85 Msym/s, a lone-channel interval of 64 cycles, 28 of 30 and 19
of 20 mutants caught, and 99.7% of lines and 99.3% of branches covered,
and the two-lane part's 41.18 Msym/s, 72 cycles, 28 of 30 and 16 of 20
mutants, and 100% of lines and 99.7% of branches.

=========================  ===================  ===================
run                        three lanes, cycles  two lanes, cycles
=========================  ===================  ===================
``workload``               77,969               102,409
``starve``, seed 1         52,354               56,064
``backpressure``           38,444               46,684
``restart``                45,344               54,844
``enable``                 29,634               39,044
``core_reset``             41,889               56,414
``fabric_reset``           25,184               34,684
``lone,constant,clamp``    77,839               88,669
``burst``                  83,744               91,659
``registers``              17,139               17,139
``stall_sweep``            117,589              166,149
``freeze,freeze_reset``    145,134              172,749
=========================  ===================  ===================

================================  ===========  =========
figure                            three lanes  two lanes
================================  ===========  =========
``bench_msym_per_s``              60.83        41.17
``bench_lone_interval_cycles``    64           72
``bench_cycles`` (``workload``)   77,969       102,409
simulation time of all runs       22.5 s       28.7 s
================================  ===========  =========

The simulation times were taken on a machine shared with other work.

Mutants and coverage at two lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``signoff-11`` the runs caught 28 of the 30 mutants drawn over all modules
and 16 of the 20 in control logic (bars 26 and 14), and on release 1.5's RTL
and bench the same draw leaves the same six survivors (``signoff-13``). Line coverage is 100% (1,195 lines) and
branch coverage 99.7% (599 of 601). Three of the first draw's survivors led
to the paced framer, the running resets at every slot offset and the OKAY
check on read-only writes, and the two uncovered integrator clamps to the
``clamp`` case. The survivors that remain:

=========================  ======================================  =============================================
place                      change                                  why nothing can catch it
=========================  ======================================  =============================================
``lane_history.v:110``     lane 0 writes the decision back in      Equivalent. When the decision slot is one of
                           its own step even when its slot is      the two new sample slots, the extra write goes
                           a new sample's                          to that slot with the same sample and decision
                                                                   that the sample's step wrote there, since the
                                                                   forwarded entries load once per pass.
``eq_lane.v:199``          lane 0's multiply valid is set by       Equivalent. One token leaves the multiplier
                           reset                                   after every reset, with tap 0, because the tap
                                                                   pipeline fills with zeros during the stretched
                                                                   reset. Tap 0 is even and not the last tap, so
                                                                   it makes no coefficient write and no lane sum.
                                                                   The registers it loads are loaded again by
                                                                   the first pass before they are used.
``ahb_slave.v:60``         the slave's waiting term also holds     Equivalent. The only change is that the held
                           while it is ready                       address, direction and write data load in idle
                                                                   cycles after the handshake has closed. The core
                                                                   takes them only while the request is high, and
                                                                   they are held then. The guard keeps these loads
                                                                   off for 7 cycles after a fabric reset too, while
                                                                   a dropped request can still be crossing.
``lane_history.v:213``     lane 1's sample register of delay 4     Equivalent. The extra loads come in pass 0,
                           loads whenever its delay is selected    whose operands are zero whatever the buffer
                                                                   holds and which the last lane forwards to no
                                                                   one, and in stalled cycles, in which the
                                                                   history macro is not clocked and its output
                                                                   still holds the delay-4 word.
``input_buffer.v:133``     a history write request is dropped      Not reachable at two lanes. The request is
                           when the stall holds it                 held by a stall only if a sample was taken in
                                                                   the cycle before, in slot cycles 7 to 22, and
                                                                   every stall holds at slot cycle 4.
``eq_lane.v:481``          lane 0's upper coefficient write        Equivalent. During a stall the register takes
                           register also loads while the stall     the update result again, which is itself a
                           holds                                   register output and does not change in a
                                                                   stall.
=========================  ======================================  =============================================

The two branches left uncovered are in the equalizer's readback:
``equalizer.v:162`` (a tap at or above 3R, which is 36 at two lanes) and
``equalizer.v:173`` (a tap above 23). ``RB_CMD`` answers a tap above 23 with
ERROR and keeps its old contents, so the readback tap never exceeds 23, and
neither branch can be reached from the ports.

Limits
~~~~~~

The bench has not been run at four lanes, where its bounds follow from the
same rules. Gate-level simulation of the
two-lane netlists was not run here. On the root's RTL at three lanes only the
design and bench checks were run, without mutants or coverage. The in-flight time and the
stall position come from a probe outside the bench and are not checked by any
run. The paced framer checks the stall in one window of ``backpressure``.

The product's bench
-------------------

``release/1.2/tb/orsay_eq_tb.sv`` is release 1.2's bench with release 1.3's
freeze runs merged into it. It runs from ``release/1.2/design.json`` on the
product's own RTL, model and vectors (the cases ``mixed``, ``restart``,
``lone``, ``freeze`` and ``leak``), with the root's twelve entries, but
``+test=lone,constant`` in place of ``+test=lone,constant,clamp``. It
predates the root's bench for two lanes and lacks what that bench added: the lane-count defines
and the bounds that follow P, the paced framer, the running core resets at
every slot offset (its ``stall_sweep`` resets alternate between a running and
a stalled pipeline over the 16 offsets), the ``clamp`` case, and the OKAY
required of a write to a read-only register, where it accepts either
response. The tests of release 1.5's repairs run here as in the root's bench, in
``+test=fabric_reset,dropped_read`` and ``+test=registers,steady
+limit_ns=400000``.

Both trees are checked on every landing:

==============================  =======  ====================================================
target                          tree     what it runs
==============================  =======  ====================================================
``make model-check``            root     the model's self-check against its vectors
``make release-model-check``    product  the same in ``release/1.2/``
``make lanes-check``            root     elaboration at 2, 3 and 4 lanes, and a stop at any
                                         other count
``make bench``                  root     the signoff command's lock, design, bench, mutants
                                         and coverage checks on ``orsay_eq_l2``
``make release-bench``          product  design, bench and mutants; coverage is judged on
                                         the root
==============================  =======  ====================================================

CI runs these beside the product's early run on its synthesized netlist and
the root's flow through placement. It no longer runs a bench of release 1.3
on a patched copy, nor compares the product's tree with content stamps, since
that tree now changes with the product.

Own checks
----------

The signoff command leaves a few of the specification's targets to the
project, and seven short scripts in ``tests/own/`` cover them. Each tree has
its own copy, which ``make own-final`` runs in that tree. Each prints its
items as PASS or FAIL lines, ends with ``NAME: N passed, M failed`` and exits
non-zero on any failure. A check that cannot run fails too, whether a tool,
a file or a line of a report is missing or a tool stops early. ``make
own-checks`` runs all seven in turn, goes on after a failure and ends with
``own-checks: N passed, M failed``. The database checks take the latest
database under ``build/flow`` (the highest stage number) unless a make
variable names another, and every check prints the file it judged. Each
runs on at most two threads. The scan shift simulation takes about four minutes,
and each of the others takes under a minute and a half.

============== ================== ==================================== ====================================
target         script             input (make variable)                limit
============== ================== ==================================== ====================================
``xprop``      ``xprop.sh``       RTL, or ``NETLIST`` (.v or .odb)     no unknown control output after reset
``latency``    ``latency.sh``     RTL, ``lone`` case                   12 cycles
``vt-mix``     ``vt_mix.tcl``     ``VT_INPUT`` (.v or .odb)            SLVT on at most 28% of the cells
``outline``    ``outline.tcl``    ``OUTLINE_ODB``, ``FLOORPLAN_ODB``   54% within 2 points, aspect 1.5 within 1%
``clock-tree`` ``clock_tree.tcl`` ``TREE_ODB``, ``TREE_SPEF``          350 ps insertion delay, 80 ps skew
``scan-shift`` ``scan_shift.sh``  ``SCAN_INPUT`` (.v or .odb)          every chain shifts its pattern
``views``      ``views.sh``       ``VIEWS_ODB``, ``HANDOFF_DIR``       views as the final database, 2 ps
============== ================== ==================================== ====================================

``make own-final`` runs all seven on the final database, the views check after
``make handoff``, with the clock tree judged on the SS parasitics that the
signoff command extracted, and also writes
the setup and hold paths from the global stall register
(``build/flow/reports/6_stall_paths.txt``). ``make signoff`` calls it after
the signoff command. An own check that fails counts as open when
``signoff/pending`` has a row under its name, and as a failure otherwise.

Four-state run
~~~~~~~~~~~~~~

``tests/own/xprop_tb.sv`` runs ``orsay_eq`` in Icarus (``-g2012``), on the
RTL of ``design.json`` or on a netlist. Both resets are held low for eight
``core_clk`` and four ``hclk`` cycles and then released. From the first
sample after each release,
``cin_ready``, ``dec_valid``, ``perr_valid`` and ``scan_out`` must never be X
or Z at a ``core_clk`` sample, nor ``hreadyout`` and ``hresp`` at an ``hclk``
sample. ``dec_*`` must be known whenever ``dec_valid`` is high, ``perr_*``
whenever ``perr_valid`` is high, and ``hrdata`` in every read that ends OKAY.
An unknown data output that no valid qualifies is allowed.

The run configures and enables the channels of the ``lone`` case, streams
their samples, and holds ``dec_ready`` low for 800 cycles after the tenth
decision, so that the FIFO fills and the stall holds the pipeline. After 30
decisions it reads back FF tap 6 of the first enabled channel, then
``STATUS`` and the channel's ``MSE``. It fails unless 30 decisions and 30
phase errors came out and every access got OKAY.

The macros are simulated by ``rtl/mem/model``, whose memories start unknown.
A netlist uses the kit's cell models, which contain UDPs. The kit ships them
for RVT only, so renamed copies for LVT and SLVT are written under
``build/own/cells``. A database is first written out as a netlist by
OpenROAD. The run is zero-delay, and the models' timing checks are not
simulated.

Decision latency
~~~~~~~~~~~~~~~~

``tests/own/latency_tb.sv`` runs the RTL on the ``lone`` case with
``dec_ready`` held high and probes the coefficient macro of the last lane.
Each pass after pass 0 reads R = 24 / LANES words of its channel there, so the
R-th read of a channel is the last read of its pass, and the channel's next
decision is that pass's. The latency is the number of ``core_clk`` edges from
the edge of that read to the edge that loads the decision into the output
register. For example, a read at edge 1000 and ``dec_valid`` first seen before
edge 1010 means a load at edge 1009, so 9 cycles. Pass 0 after a channel
start reads no coefficient, so its decision has no read before it. The run
counts the pass-0 passes entering the lanes and fails unless exactly as many
decisions come without a read. Any stall or a FIFO that is not empty while a
measurement is open fails the run, because the target holds only without
them. ``make latency LANES=4`` builds the bench at 4 lanes.

Threshold voltages
~~~~~~~~~~~~~~~~~~

``vt_mix.tcl`` counts every instance except macros and physical-only cells
(fill, tap and decap, known by their LEF class or name). Tie cells, clock
gates and clock buffers are counted. The threshold voltage is read from the
cell name, and SLVT cells end in ``_ASAP7_75t_SL``. A netlist is linked
against the kit's LEF.

Outline
~~~~~~~

The flow's ``flow/check_floorplan.tcl`` already measures the starting
utilization (every instance over the core, at the floorplan database) and the
core aspect of a later database. ``outline.tcl`` runs it on the given
databases and judges its findings on these two targets. Its other findings
are printed as notes, since ``make check-floorplan`` holds them in CI. A core
1.5 times as wide as it is high has its long side horizontal. The die and
core sizes are printed as well.

Clock tree
~~~~~~~~~~

``clock_tree.tcl`` reads the database with the slow Liberty of the cells and
macros and ``constraints/func.sdc``, and propagates the clocks. It reads a
SPEF from ``TREE_SPEF``, or else estimates the parasitics from the placement.
The sinks are the clock pins of every register on ``core_clk`` other than the
clock gates, and every clock pin of the eight macros (``clk``, ``rclk`` and
``wclk``). The insertion delay is the latest late arrival of the rising edge
at any sink, and the skew is the spread of the late arrivals. The spread from
the earliest early arrival is printed too. Note that
``flow/clock_report.tcl`` reports the mean of early and late, which comes out
about 5% lower.

A database whose ``core_clk`` reaches its sinks through no buffer or inverter
has no tree and fails, whatever its arrivals. A macro clock pin that is not
on ``core_clk`` fails as well.

Scan shift
~~~~~~~~~~

``scan_chains.tcl`` traces each chain in the netlist. From ``scan_in[n]`` the
net must reach, through buffers and inverters only, exactly one scan input
of a scan flop or ``scan_out[n]``, and the trace then goes on from that
flop's ``QN``. The only other cell that it passes is the AND in front of each
scan output, on its A input, and only where the B input comes from
``scan_en`` through buffers. Every flop must be a scan flop on exactly one chain, chains 0
to 7 on ``core_clk`` and chain 8 on ``hclk``. The chains go into a file in
the flow's format:

.. code-block:: text

   chain 3 clock core_clk length 991 inversions 991
     u_equalizer.lane\[1\].u_lane.u_filter.u_partial.slice\[2\].bits\[92\]$_DFF_P_
     ...

The flops follow their chain line in order from ``scan_in``. The inversions
count every inversion between the ports, one for the ``QN`` of each flop and
one for each inverter, so a bit comes out inverted when the count is odd.
Where the flow has written ``build/flow/scan_chains.txt``, it must equal the
trace flop for flop.

``tests/own/scan_shift_tb.sv`` then holds ``scan_en`` high and runs both
clocks at 10 ns. Every chain gets its own pseudo-random pattern, and after
``length`` cycles each bit must appear at ``scan_out[n]``, inverted where
the inversion count is odd, for 200 more cycles. A chain one flop longer or
shorter fails on the first differing bit.

Hand-off views
~~~~~~~~~~~~~~

``views.sh`` judges the views that ``make handoff`` wrote from the final
database, at SS and at FF. For each corner it runs the final database flat
with the corner's SPEF from the views: under the standalone constraints of
each mode, under that mode's constraints as sign-off reads them, and under
the constraints that the timing model was written from, without derates. It then builds an empty top, ``orsay_eq_top``, whose ports
are wired straight to the pins of one ``orsay_eq`` macro from ``orsay_eq.lef``
and the corner's model, and times it under the model's constraints. The items
are:

* the abstract (at SS): its size is the die's, every pin has the database's
  shapes on the database's layers, ``VDD`` and ``VSS`` lie on M9 only, and every
  routing layer from the lowest to the highest that a cell, a macro, a supply
  strap or a pin uses has an obstruction;
* the SPEF reads without a warning;
* the standalone constraints of each mode give every port the setup and hold
  slack of that mode's constraints (``constraints/func.sdc``,
  ``constraints/shift.sdc``) within 0.1 ps, since both count from the same
  register's clock arrival and the numbers are written to a hundredth of a
  picosecond;
* the model's pins have the abstract's names and directions;
* in the top, with the late model read for max and the early model for min
  analysis, the setup slack of every port and the hold slack of every input
  and every output lie within 2 ps of flat timing;
* the model's minimum and maximum clock tree path of each clock lie within
  2 ps of the earliest and latest clock arrival at any of its sinks, the
  macros' clock pins included.

Model and flat timing read the same parasitics, and the model's setup and hold
arcs and clock tree paths are taken from exactly these paths, so they agree to
a hundredth of a picosecond. The 2 ps allow for the clock-to-output arcs. Each
is a table over the load at the macro pin, where the top puts the port's 10 fF
as one capacitance, while in the flat design the port buffer drives that load
through its wire to the pin. A port that the model's constraints hold constant
is left out, because flat timing stops at its case analysis while the model
keeps its arcs.

The writer gives every output one clock-to-output time, the latest, so the
hand-off adds an early model whose clock-to-output tables hold the earliest
times (``doc/integration.rst``). With it the hold slack of every output is
judged like that of the inputs. The check also prints the largest gap between
an output's earliest and latest clock-to-output time, which is how much a
chip run that read only the late model would be off (``dec_valid``, where a
combinational path from the stall ends, is the largest).

On the ``signoff-5`` database with the early models added, the check passed
all 21 items. Output hold differed from flat timing by -1.20 ps at SS and
-1.17 ps at FF at most (``hrdata[0]``), and input hold by 0.00 ps. With the SS
early model's ``cell_rise`` table of ``dec_valid`` scaled by 0.8 it failed at
that output (output hold -85.76 ps off flat timing), and the first selftest
case below failed as before. On the release 1.2 database (``signoff-7``) it
passed all 21 items again, with output hold within 1.30 ps of flat timing.

On the final database that the flow built from commit ``5f41470``, the check
passed all 19 items. The standalone constraints gave sign-off's slack to within
0.005 ps at SS and 0.004 ps at FF, input hold and the clock insertion agreed
exactly, and the largest setup difference was +1.10 ps at SS at
``perr_phase[5]``. With the SS model's setup arc of ``dec_ready`` scaled by 1.2
(``make views-selftest``), it failed as it must, with 18 items passed::

    views: FAIL SS: setup slack at 149 ports within 2.0 ps of flat timing, largest difference -29.96 ps at dec_ready

Failure demonstrations
~~~~~~~~~~~~~~~~~~~~~~

``make NAME-selftest`` builds a bad input under ``build/own/selftest`` and
passes only when the check fails on it with the expected line.
``make own-selftests`` runs all seven.

================== ============================================= ===========================================
target             bad input                                     expected failure
================== ============================================= ===========================================
``xprop``          RTL with the reset of the decision FIFO's     ``dec_valid`` unknown after reset
                   ``out_valid`` removed
``latency``        RTL with the FIFO write delayed by four       longest latency 13 cycles
                   cycles
``vt-mix``         ``1_synth.v`` with every RVT cell renamed      SLVT on 84.5% of the cells
                   SLVT
``outline``        ``2_6_pdn.odb`` with the top fifth of the     aspect 1.875 (and 67.9% utilization)
                   core and its rows removed
``clock-tree``     ``3_3_detail_place.odb``, before the tree     no clock tree built
``scan-shift``     ``3_3_detail_place.odb``, before stitching,   chain 0 reaches no scan flop, and chain 3
                   and ``4_1_scan_stitch.odb`` with the scan     shifts wrong bits while its trace passes
                   enable of chain 3's first flop tied low
``views``          the SS model with the setup arc of            setup slack at ``dec_ready`` off flat timing
                   ``dec_ready`` scaled by 1.2
``views``          the SS early model with the ``cell_rise``     output hold slack at ``dec_valid`` off flat
                   table of ``dec_valid`` scaled by 0.8          timing
================== ============================================= ===========================================

Limits of the own checks
~~~~~~~~~~~~~~~~~~~~~~~~

The four-state run is short and uses one channel. It injects no unknown on
the inputs and resets neither domain in mid-traffic. The latency is measured
on the RTL and the ``lone`` case only. Without a SPEF the clock tree is judged
on placement estimates at SS, which are no sign-off figures. The scan
simulation covers shift only, not capture. The views check works at SS and
FF only and does not judge the TT model.
