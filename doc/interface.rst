Orsay-EQ interface
==================

This is what an integrator and a testbench see of ``orsay_eq`` and of the
two-lane part ``orsay_eq_l2``: their ports,
clocks, resets, registers, and the outcome wherever two requests meet on one
address or resource. The processing itself is in ``specification.rst``. The
two parts have the same ports, clocks, resets and registers, and differ only
in their rate and in what ``CONFIG`` reads.

Clocks and resets
-----------------

===============  ==========  ================================================
port             direction   description
===============  ==========  ================================================
``core_clk``     in          core clock, 1.0 GHz (10 ns in scan shift)
``core_rst_n``   in          core reset, active low, synchronous to core_clk
``hclk``         in          AHB-Lite clock, 400 MHz, asynchronous to core_clk
``hresetn``      in          AHB-Lite reset, active low, synchronous to hclk
===============  ==========  ================================================

``hclk`` may stop while no access is open. Both resets are synchronous,
because ASAP7 scan flops have no asynchronous reset. Each reset acts on its
own domain only.

A core reset (``core_rst_n`` low for one or more ``core_clk`` edges) is
stretched inside the block to 4 cycles, with every pipeline clock gate forced
open, so a reset as short as one cycle clears the pipeline even while the
stall holds the gates closed. While it lasts and until it has ended:

* ``cin_ready``, ``dec_valid`` and ``perr_valid`` are low;
* every register returns to its reset value, every channel is disabled, and
  the decision FIFO and input FIFO are emptied;
* the AHB slave answers every access with an ERROR response;
* an AHB write that was open is not performed, before or after the reset.

The core reports itself in reset to the slave until 15 cycles after the
stretched reset and until it has seen the request line low. The 15-cycle guard
covers the slave's slowest request drop for an ``hclk`` period of up to 3.75
core periods (the functional ratio is 2.5). Counted from the first ``hclk``
rising edge after ``core_rst_n`` rises, an address phase at edge 22 or later
is carried to the core, and the first access that gets OKAY completes by edge
31, for ``hclk`` periods of 1 to 3.75 core periods. Both figures are largest
at equal periods and fall as ``hclk`` slows (edges 10 and 16 at the functional
ratio). A master that retries at once after each ERROR may finish two cycles
later. An access that completed with OKAY just before a core reset is cleared
by that reset like any other register contents.

A fabric reset (``hresetn`` low) returns the AHB slave to idle and leaves the
core and its registers running. ``hreadyout`` is high while it lasts. An
access that was open is dropped without a response, but its request may
already be crossing to the core, which can still perform it. It is then
performed as the access it was, never with the address or direction of the
next access, because the slave holds what the core sees until it raises its
next request (see `AHB-Lite slave`_). A write that was open is therefore
performed with its own data or not at all, and software that resets the
fabric in the middle of a write must write that register again. A read that
was open is performed as that read or not at all, and no read changes a
register.

After ``hresetn`` rises the slave accepts the address phase of the next access
at once, and ``hreadyout`` stays high while no access is open. An access that
is carried to the core completes no earlier than 7 ``hclk`` cycles after
``hresetn`` rises and after the acknowledge from the core is seen low, since
the slave raises no request before then. An acknowledge from before the reset
therefore never completes the new access, and the core has taken or let go of
the dropped request before the held address and direction change. The 7
cycles cover the core's acknowledge drop (within 5 core cycles), one
metastable sample and the two synchronizer stages, for any core clock at least
as fast as ``hclk``. An access that the slave refuses by itself (a size other
than a word, a misaligned address, or any access while the core is in reset)
is answered at once, without the guard.

Channelizer input
-----------------

=============  ====  =========================================================
port           dir   description
=============  ====  =========================================================
``cin_valid``  in    a sample is offered
``cin_ready``  out   registered; a transfer happens when valid and ready are high
``cin_chan``   in    channel number, 3 bits
``cin_i``      in    I sample, 10-bit two's complement
``cin_q``      in    Q sample, 10-bit two's complement
=============  ====  =========================================================

Samples of one channel are taken in order. An offer may be withdrawn or
changed until it is taken. Samples of a channel that is disabled when they
reach the head of the input FIFO are dropped. Samples of a channel whose ring
is full (16 samples from the current window start) or whose start is pending
wait at the head of the FIFO, and ``cin_ready`` falls once the FIFO is full.
At the rate goal with ``dec_ready`` high, every channel is issued before
its ring fills, so the only wait is for the FIFO's write window (slot cycles 7
to P - 2), and ``cin_ready`` is low for at most 8 cycles at a time, half a slot
at three lanes and a third of a slot at two. A channel whose samples arrive in
a burst faster than its rate can fill its ring, and its samples then wait for
its next issue, within 10 slots. A framer that holds ``dec_ready`` low stalls
the pipeline and can make any wait longer.

Phase error output
------------------

==============  ====  =======================================================
port            dir   description
==============  ====  =======================================================
``perr_valid``  out   one cycle per decided symbol
``perr_chan``   out   channel number
``perr_phase``  out   carrier phase error, 10-bit two's complement
==============  ====  =======================================================

There is no back-pressure on this port. ``perr_valid`` is high for exactly one
cycle per symbol, even when a stall holds the slicer.

Decision output
---------------

=============  ====  =========================================================
port           dir   description
=============  ====  =========================================================
``dec_valid``  out   a decision is offered
``dec_ready``  in    the framer takes it when valid and ready are high
``dec_chan``   out   channel number
``dec_i``      out   level code of the I rail (0..15; 0..7 for 64-QAM)
``dec_q``      out   level code of the Q rail
``dec_lock``   out   the channel was locked when the decision was made
=============  ====  =========================================================

``dec_valid`` stays high, and the decision unchanged, until the framer takes
it or a core reset empties the FIFO. Decisions of one channel leave in symbol
order. Decisions of different channels leave in the order of their issue. A
decision and the phase error of the same symbol may leave in either order.

Scan
----

==============  ====  =======================================================
port            dir   description
==============  ====  =======================================================
``scan_en``     in    shift enable, also the test enable of every clock gate
``scan_in``     in    9 chain inputs: 0 to 7 on core_clk, 8 on hclk
``scan_out``    out   9 chain outputs, low until the chains are stitched
==============  ====  =======================================================

``scan_en`` must be low in functional mode.

AHB-Lite slave
--------------

The slave has 32-bit registers on word addresses in a 4 KB window
(``haddr[11:0]``). Only 32-bit transfers (``hsize = 2``) to a mapped, aligned
address get an OKAY response. Anything else gets a two-cycle ERROR response and
changes nothing. ``hburst`` and ``hprot`` are not connected, and ``hreadyout``
is high while no access is open, so IDLE transfers get a zero-wait OKAY.

The slave refuses two kinds of access by itself, without asking the core. A
size other than a word or a misaligned address gets its ERROR in the first
cycle of the data phase. Any other access made while the core reports itself
in reset gets its ERROR after one wait state, and so does an access that is
waiting for the core when that report arrives.

Every other access is carried to the core domain through a four-phase
handshake. The slave loads the address and direction of the access, and the
write data, into registers that drive the core's side when it raises the
request, and holds them until it raises the next request. The core performs
the access and raises its acknowledge with the read data and response, and the
slave completes the data phase once the acknowledge has passed its
synchronizer. At the allowed clock ratios (an ``hclk`` period of 1 to 3.75
core periods) an access takes at most 12 wait states, and the first
access after a fabric reset at most 14. Both are largest at equal periods (7
and 11 at the functional ratio). An access never waits on
the core pipeline or on the framer.

Registers
~~~~~~~~~

==========  ==========  ======  =================================================
address     name        access  contents
==========  ==========  ======  =================================================
0x000       ID          RO      0x4F455131
0x004       CONFIG      RO      7:0 lanes (3 on ``orsay_eq``, 2 on
                                ``orsay_eq_l2``), 15:8 channels (8), 16 the
                                part has FREEZE (1 from release 1.3 on, 0 on
                                1.2 and earlier)
0x008       STATUS      RO      7:0 active, 15:8 locked, 23:16 start pending
0x00C       CHAN_EN     RW      7:0 channel enable
0x010       RB_CMD      RW      2:0 channel, 12:8 tap (0 to 23), 16 bank
                                (0 FF, 1 DFE) (reset 0); a write starts a
                                readback, and a tap above 23 gets ERROR and
                                changes nothing
0x014       RB_STATUS   RO      0 done (reset 0)
0x018       RB_DATA     RO      31:16 coefficient I, 15:0 coefficient Q of
                                the last completed readback (reset 0)
0x01C       FREEZE      RW      7:0 freeze the adaptation of channel c
                                (reset 0), 15:8 read only, bit 8+c set while
                                bit c is set and no symbol of channel c that
                                issued with it clear is in flight (from
                                release 1.3 on; on 1.2 and earlier an access
                                gets ERROR)
0x100+32c   MODE        RW*     0 set for 256-QAM, clear for 64-QAM (reset 1)
0x104+32c   STEP        RW*     21:0 samples per symbol, 2.20 (reset 0x266666);
                                a value below 0x100000 is stored as 0x100000
0x108+32c   GAIN        RW*     3:0 MU_FF, 7:4 MU_FB, 11:8 KP, 15:12 KI
                                (reset 0xA1BA: 10, 11, 1, 10)
0x10C+32c   MSE_THR     RW*     15:0 LOCK_THR, 31:16 RESTART_THR
                                (reset 0x04B000A0: 160, 1200)
0x110+32c   SETTLE      RW*     7:0 symbols before lock or restart is judged
                                (reset 0xA0: 160)
0x114+32c   MSE         RO      15:0 mse of the channel (reset 0), updated
                                by every decided symbol, held once the
                                channel is no longer active, and cleared by
                                a channel start
==========  ==========  ======  =================================================

``c`` is the channel number (0 to 7). Unused bits read as zero, and a write
to a read-only register is answered OKAY and changes nothing. The reset
values of GAIN, MSE_THR and SETTLE suit a 256-QAM channel. The errors of a
64-QAM channel are twice as large. Its LOCK_THR is normally set four times
higher and its RESTART_THR twice as high (640 and 2400). The step sizes
MU_FF and MU_FB also set how often their taps leak (release 1.6 on). A step
size of 12 to 15 updates its taps with the step size 11 in every second,
fourth, eighth or sixteenth pass and holds them in the others, and its taps
leak as those of any other step size (release 1.7 on). Above MU_FF 10 the
reference tap leaks twice as often as the other FF taps (release 1.8 on; see
the specification, LMS update and Coefficient leakage). GAIN accepts every step size, but below 8
the LMS steps are too large to converge: in the model a 256-QAM channel at
37 dB SNR never locks with MU_FF or MU_FB at 6 or less, and loses lock again
at 7 (``runs/long-2.rst``). Use MU_FF 10 to 15 and MU_FB 8 to 15. At MU_FF 8
and 9 a clean channel with an echo of 0.08 at 10 symbols let its FF response
and sampling instant walk late by 1.7 to 5.5 symbols in the model, and at
MU_FF 8 it locked only after millions of symbols. At MU_FB 14 and 15 such a
channel locks slowly and can make a few wrong decisions just after lock
(``runs/long-3.rst``).

A channel is active from its enable until it is disabled and its last symbol
has retired. The registers marked RW* configure one channel and can be written
only while it is not active. A write to an active channel's RW* register is not
performed and gets an ERROR response, so a running channel never sees its
configuration change.

Software tells the parts apart by ``CONFIG``. Bits 7:0 read 3 on ``orsay_eq``
and 2 on ``orsay_eq_l2``, whose rate is 41.7 Msym/s at most, enough for seven
Annex B channels, and bit 16 says whether FREEZE is there. The ID register
reads the same on every part. Driver code that plans the channels of a modem
from the symbol rates must read the lane count first, because the two-lane
part accepts all eight channel enables, and when the channels' symbol rates
add up to more than it carries, ``cin_ready`` holds the channelizer back.

Requests that meet
------------------

===========================================  ===============================================
case                                         outcome
===========================================  ===============================================
readback of a coefficient that a pass        the value before or after that pass, never a
is updating                                  mix of the two; which one is not specified
a second RB_CMD write before done            the new request replaces the old one; done
                                             refers to the new one
readback while the stall is set              waits for the first free read cycle after the
                                             stall; the AHB access itself completes at once
readback of a channel that has not issued    returns whatever the macro holds
since the core reset
write to CHAN_EN that enables a channel      the start is applied when the channel's symbol
with a symbol in flight                      retires; its samples wait meanwhile
write to CHAN_EN that disables a channel     no new issue; the symbol in flight completes,
                                             and its decision and phase error are sent
samples of a disabled channel                dropped at the head of the input FIFO
write to an RW* register of an active        not performed, ERROR response
channel
any access during a core reset               ERROR response, nothing written
access left open by a fabric reset, and      the open one is performed as it was or not at
the access that follows it                   all, never with the address, direction or data
                                             of the next; the next is performed as its own
any access in the first hclk cycle after     served normally once the 7-cycle guard and the
hresetn rises                                crossing's round trip have passed
FREEZE bit set while a symbol of the         a symbol that issued with the bit clear
channel is in flight                         completes with its own error and adapts, and the
                                             settled bit rises after it retires; a symbol
                                             that issued frozen (the bit set, cleared and
                                             set again) completes frozen, and the settled
                                             bit rises with the write; every later symbol of
                                             the channel is frozen
FREEZE bit set during the stall              written at once; a symbol in flight that issued
                                             with the bit clear is held with the pipeline
                                             and completes with its own error after the
                                             stall, and the settled bit waits for it
FREEZE bit set during a readback             order free: the readback returns the value
                                             before or after the pass in flight, as any
                                             readback does; readbacks after the settled bit
                                             return the frozen set
enable start of a frozen channel             taken; pass 0 writes the initial coefficients,
                                             which stay until the bit is cleared
MSE restart due while frozen                 not taken; mse, count and lock go on, and the
                                             first symbol decided after the clear restarts
                                             the channel if mse is still above RESTART_THR
FREEZE bit cleared                           the settled bit falls; a symbol in flight
                                             completes frozen, and the next symbol that
                                             issues adapts with the latest stored error
core reset while a channel is frozen         FREEZE and the settled bits clear with every
                                             other register
fabric reset while a channel is frozen       FREEZE is kept and the channel stays frozen;
                                             a FREEZE write that was open may or may not
                                             have been performed, as for every register
access to FREEZE in the first core_clk       ERROR response, nothing written, as for every
cycle after a core reset ends                register until the reset guard has passed
access to FREEZE in the first hclk cycle     served normally once the 7-cycle guard and the
after hresetn rises                          crossing's round trip have passed, as for every
                                             register
===========================================  ===============================================
