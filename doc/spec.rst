wakerobin-eq specification
==========================

wakerobin-eq is the LMMSE chip equalizer of the HSPA+ baseband. It takes the
chips of two receive antennas, equalizes them in the frequency domain with
weights formed from each slot's channel taps and noise term, and sends the
equalized chips on. Once per block period it also runs a turbo
interference-cancellation pass on a replayed window: it regenerates the
transmitted chips from the turbo decoder's LLRs, subtracts their
channel-filtered spectrum from the received one, re-equalizes and adds them
back. The block is one flat sky130hd design, ``wakerobin_eq``, clocked at
82.5 MHz. This document is the reference for the RTL, the reference model
(``model/``) and the testbench. Port and register details are in the interface
document.

Framing
-------

Chips arrive at 3.84 Mchip/s. A radio frame is 38,400 chips, 15 slots of
2,560 chips and 200 blocks of 192 chips. Chip ``c`` of a frame (0 to 38,399)
belongs to block ``floor(c / 192)``, and block ``b`` belongs to slot
``floor(3b / 40)``, the slot of its first chip. In a TTI (40 blocks) the slot
changes before blocks 0, 14 and 27.

Window ``w`` is the 256 chips from ``192w - 32`` to ``192w + 223``, counted in
the frame and taken modulo 38,400. Window point ``n`` (0 to 255) is chip
``192w - 32 + n``. The points kept for block ``w`` are 32 to 223, which are
exactly the block's 192 chips. The 32 points on each side are guard points:
the MMSE filter reaches 32 chips into the future without wrapping, and the
regenerated spectrum of a cancellation pass leaves no wrapped echo in a kept
point for channel delays up to 32 chips. For longer delays the error at the
window edges grows, and the reference model reports it (see Accuracy).

The bin unit multiplies every output bin ``k`` by ``exp(+j*2*pi*32*k/256)``,
which rotates the equalized window by 32 points. The inverse transform
therefore delivers the kept points as its outputs 0 to 191 and the guard points
as 192 to 255, and output ``n`` is chip ``192w + n``.

Block period
------------

One block period is 4,125 core cycles, the time of 192 chips. A period starts
two cycles after the last chip of a live window is accepted in cycle ``A``
(cycle ``S = A + 2``). The completion is registered once before the sequencer
acts on it, because the chip input has only the 6.6 ns left by its 5.5 ns
input budget. A period holds up to three engine jobs, always in this order:

1. the first pass of live window ``w``;
2. the cancellation pass of replayed window ``w - LAG`` (modulo 200), where
   ``LAG`` is a configuration register;
3. the tap transforms that the next block needs: those of the live slot if
   block ``w + 1`` starts a new slot, and those of the cancelled slot if
   block ``w + 1 - LAG`` starts a new slot.

The tap transforms of a period read the sets that the store holds when the
engine starts them. The sequencer decides each tap transform job, and picks
the place that it reads, in the cycle in which the engine becomes free for
it, so a set that arrives while the period's passes run is used.

Every job is a fixed sequence of phases. A phase issues its first operation in
the cycle after the previous phase's last bank write, so phases and jobs
follow each other without gaps or overlaps.

.. list-table:: Engine phases at 4 points per cycle
   :header-rows: 1

   * - Phase
     - Issue cycles
     - Drain
     - Length
   * - Pair of interleaved transforms of taps
     - 512
     - 10
     - 522
   * - Pair of interleaved transforms of chips (live or replayed)
     - 2 + 512
     - 10
     - 524
   * - Regenerated-chip transform (first stage at half rate)
     - 320
     - 10
     - 330
   * - Bin unit sweep
     - 256
     - 16
     - 272
   * - Inverse transform
     - 256
     - 10
     - 266

.. list-table:: Engine jobs
   :header-rows: 1

   * - Job
     - Phases
     - Cycles
   * - First pass
     - chip pair, bin sweep, inverse
     - 1,062
   * - Cancellation pass
     - replay pair, regenerated transform, bin sweep, inverse
     - 1,392
   * - Tap transforms of one slot kind
     - tap pair
     - 522
   * - Worst period
     - first pass, cancellation pass, both tap kinds
     - 3,498 of 4,125
   * - Worst period, revision B
     - first pass, a pass held until its latest reference cycle, the period's tap transforms
     - 3,907 of 4,125

A chip pair starts with two cycles without issue. A chip buffer has two ports,
so the first butterfly's four points are read over two cycles, and the
buffer's port 0 may still be writing the window's last chip in the cycle the
job starts.

In a cancellation pass the regenerated transform starts at the later of the
end of the replay pair and the cycle the regenerated chips are ready. The
regenerator always takes exactly 320 cycles. In revision A it starts with the
pass, so the regenerated transform never waits.

In revision B the regenerator starts at the pass's reference cycle (see
Latency), and the regenerated transform can start 322 cycles after it. The
replay pair hides the first 202 cycles of a late reference, so a pass whose
reference cycle comes ``d`` cycles after its start takes
``1392 + max(0, d - 202)`` cycles. With the reference at the latest cycle of
a period and the pass started at ``S + 1062``, the pass ends at
``S + 3907 - T``, and the period's tap transforms end at ``S + 3907``.

The engine's busy cycles in each period are counted, and the largest count
since reset is readable as ``ENGINE_CYCLES_MAX``. Live tap transforms that
run before a first pass count before that pass's period starts. The cycles in which a
revision-B pass waits for its symbols are counted as busy, because the engine
takes no other job meanwhile. The testbench reports the count as
``block_period_cycles``.

Latency
-------

Both latencies end at the cycle in which the pass's first ``m_eq`` beat is
first offered (``m_eq_tvalid`` rises). Both are set by an output timer, so
they are constant by construction and independent of stalls inside the
engine, unless a pass waits for the previous one (see Output).

.. list-table::
   :header-rows: 1

   * - Pass
     - Counted from
     - Value
     - Limit
   * - First pass
     - the cycle the window's last live chip is accepted
     - 1,100
     - 1,200
   * - Cancellation pass
     - the pass's reference cycle
     - 1,400
     - 1,500

The first pass occupies the engine from cycle ``S`` to ``S + 1061``, and its
first 64 outputs are in the reorder buffer by then. The other 128 are copied
from the banks in the 128 cycles after the inverse transform, ahead of the
reader. In revision A a cancellation pass ends 1,392 cycles after its start.

In revision A the reference cycle is the first cycle in which all of the
following hold: the engine is free after the first pass (``S + 1062``, or
``S`` in a period without a first pass) and
after any cancelled tap transforms that must run before the pass (522 cycles
more; in a period without a first pass they start at ``S + 3``, so the
engine is free from ``S + 525``), the replayed window is ready, and the window's soft symbols are ready.
The pass starts in that cycle only when its request was already waiting, and
one cycle later otherwise, because the job request is registered.

In revision B the pass starts on the first two conditions alone, in the same
way, and only the regenerator and the regenerated transform wait for the soft
symbols. The reference cycle is the later of the cycle the pass starts from
(the cycle before its start unless its request was waiting, as in revision A) and the cycle
the symbols are ready. It is therefore the same cycle as in revision A, the
latest of the engine's free cycle, the replayed window's ready cycle and the
symbols' ready cycle, and only the engine's occupation differs. In both
revisions the output timer counts from the reference cycle, so the
cancellation latency is 1,400 cycles whenever the symbols come.

A stream is ready a fixed time after its last beat is accepted (cycle ``L``):

.. list-table::
   :header-rows: 1

   * - Input
     - Ready from
   * - Replayed window (256 beats, ``s_replay_tlast`` on the last)
     - ``L + 3``
   * - Soft symbols (240 LLR beats, ``s_llr_tlast`` on the last)
     - ``L + 8``

Latest reference cycle
~~~~~~~~~~~~~~~~~~~~~~

A pass must leave the engine free for the tap transforms and for the next
first pass, which can start 4,125 cycles after ``S``. With a margin of 16
cycles for chip timing, the latest allowed reference cycle is
``S + 4125 - 16 - 1392 - T``, where ``T`` is the length of the period's tap
transforms. ``T`` counts every tap transform that the period needs, whether
or not its set has come.

.. list-table::
   :header-rows: 1

   * - Tap transforms in the period
     - ``T``
     - Latest reference cycle
   * - none
     - 0
     - ``S + 2717``
   * - one
     - 522
     - ``S + 2195``
   * - two
     - 1,044
     - ``S + 1673``
   * - three: the cancelled slot's before the pass, and both kinds that the next block needs
     - 1,566
     - ``S + 1151``

With three, the latest cycle comes before ``S + 1584``, when the engine is
free after a first pass and the cancelled slot's transforms, so the pass is
dropped unless the period has no first pass.

A pass whose reference cycle has not come by the latest cycle is dropped at
that cycle, and a pass whose reference cycle is the latest cycle is kept. A
dropped pass is counted in ``CANCEL_DROPPED``, its replay area and
soft-symbol store are freed, and no ``m_eq`` beat is sent for it. The
period's tap transforms follow at once, those of the cancelled slot included,
so the next period's pass finds its channel spectra in ``HC``. A pass that is
dropped before the engine reaches its own cancelled tap transforms does not
cancel them. They run after the first pass if the store holds the set, and
load ``HC`` for the later passes of the same slot.

In revision B a pass can be dropped after it has started. The engine then
abandons it in the latest cycle, and the tap transforms start in the next
cycle. A pass without its symbols is not started in the latest cycle itself,
because its drop would then have to wait for the start and would lose to
symbols that come one cycle later. Such a pass is dropped in that cycle
without starting. In both revisions a kept pass ends at most 1,393 cycles
after its reference cycle, so the engine is free by ``S + 4110`` and the next
first pass starts on time.

Engine width and size
~~~~~~~~~~~~~~~~~~~~~

The delivered engine width is ``FFT_POINTS_PER_CYCLE = 4``. The first plan
estimated about 38,000 cells, but the 31 multipliers of the butterfly and
the bin unit take about 1,000 cells each. Synthesis gave 98,342 cells at
width 4 and 91,965 at width 2 with the same script, and 98,309 at width 4
once every flop was kept. Width 2 cannot hold the block period or either
latency target, so width 4 is kept and the planned size is corrected to
about 98,000 cells. The design is neither padded nor cut to reach a count.

Engine width 2
~~~~~~~~~~~~~~

With ``FFT_POINTS_PER_CYCLE = 2`` every butterfly takes two issue cycles, two
points in each, so the transform phases' issue cycles double (the first stage
of the regenerated transform keeps its rate) and their drain grows by one
cycle. The bin sweep is unchanged.

.. list-table::
   :header-rows: 1

   * - Job at 2 points per cycle
     - Cycles
   * - First pass
     - 1,832
   * - Cancellation pass up to its suspension (replay pair, regenerated transform, bin sweep)
     - 1,832
   * - Resume of a cancellation pass (inverse transform, whose first stage waits 126 cycles while the first pass's bank copy holds bank port 1 for 128)
     - 650
   * - Tap transforms of one slot kind
     - 1,035

A first pass and a whole cancellation pass no longer fit in one period
(4,187 cycles), so the cancellation pass is split. Only the periods of even
live blocks ``w`` run one, for replayed window ``w - LAG``, and one block in
two is cancelled. An odd period takes the windows of block ``w - LAG`` and
frees them without a count. The pass stops after its bin sweep, which writes the output
spectrum over ``G`` instead of ``Y``, because the next first pass uses ``Y``.
The next period resumes a suspended pass behind its first pass, whatever its
block's parity. The resume job runs the inverse transform in ``G`` and copies
the outputs to the reorder buffer as a whole pass does.

The table gives one pair of periods, with ``S`` the start of the even period,
``S'`` the start of the next one (``S + 4125`` when the windows come at the
chip rate), ``R`` the pass's reference cycle and ``T`` the length of the even
period's tap transforms.

.. list-table:: Block periods at 2 points per cycle
   :header-rows: 1

   * - Cycle
     - Event
   * - ``S``
     - The first pass of live window ``w`` starts.
   * - ``S + 1832``
     - The first pass has ended. This is the earliest reference cycle of the
       cancellation pass.
   * - ``S + 1868``
     - First ``m_eq`` beat of the first pass, 1,870 cycles after the window's
       last live chip is accepted.
   * - ``S + 2277 - T``
     - Latest reference cycle, ``S + 4125 - 16 - 1832 - T``, because only the
       part of the pass before its suspension must end before the next first
       pass. With the tap transforms of one slot kind or more in the period it
       is ``S + 1242`` or earlier, inside the first pass, so the pass is
       dropped there and the tap transforms run after the first pass.
   * - ``R + 1832``
     - The pass is suspended after its bin sweep, at the latest in
       ``S + 4109``, 16 cycles before the next first pass can start.
   * - ``S'``
     - The first pass of live window ``w + 1`` starts. The sequencer requests
       the resume in the period's first cycles, and the request waits for the
       engine.
   * - ``S' + 1832``
     - The resume job starts as the first pass ends, and the pass's output
       timer is loaded for 700 cycles.
   * - ``S' + 2482``
     - The resume job has ended, and the period's tap transforms, if any,
       start.
   * - ``S' + 2532``
     - First ``m_eq`` beat of the cancellation pass, 700 cycles after the
       resume started.

With ``R = S + 1832`` and periods 4,125 cycles apart, the cancellation
latency counted from the reference cycle is 4,825 cycles. A core reset clears
a suspended pass, and it is not sent. The cancellation latency target is not
held at width 2, and width 2 is not the delivered configuration. The schedule
is that of revision A, and revision B has not been run at width 2.

Arithmetic
----------

All values are two's complement integers. ``round(x, k)`` is
``(x + 2**(k-1)) >> k`` with an arithmetic shift, and ``round(x, 0)`` is
``x``. ``sat16(x)`` clips to -32,768 and 32,767. A complex word holds the real
part in bits 15:0 and the imaginary part in bits 31:16.

Formats
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Received chip
     - 10-bit I and Q per antenna
   * - Transform input from a chip
     - ``I << 5`` and ``Q << 5``, 16 bits
   * - Tap
     - 16-bit I and Q, 1.0 is 16,384
   * - Noise term ``N``
     - 16-bit unsigned, 1.0 is 4,096
   * - Spectra in the banks
     - 16-bit I and Q
   * - Soft symbol, regenerated chip
     - 16-bit I and Q
   * - Equalized chip
     - 16-bit I and Q, the transmitted chip times 32

Transforms
~~~~~~~~~~

Every transform has 256 points in four radix-4 stages. Forward transforms are
decimation in frequency (DIF): natural order in, digit-reversed order out.
Inverse transforms are decimation in time (DIT): digit-reversed order in,
natural order out. A spectrum is therefore stored with bin
``k = digitrev(p)`` at position ``p``, where ``digitrev`` reverses the four
base-4 digits.

The twiddle table holds ``W[e] = (round_half_away(16384*cos(2*pi*e/256)),
round_half_away(-16384*sin(2*pi*e/256)))`` for ``e`` from 0 to 255. A
twiddle product is ``round(x * W, 14)`` for each of the real and imaginary
parts, where the complex product's two terms are added before rounding. The
inverse transform uses the conjugate twiddle. ``W[0]`` is exactly 16,384, so
a product with it returns its input.

In DIF stage ``s`` (0 to 3) the group length is ``L = 256 >> 2s`` and
``q = L/4``. Butterfly ``b`` (0 to 63, in this issue order) has group
``g = b / q`` and index ``i = b mod q``, and its points are
``x_m = point(g*L + i + m*q)`` for ``m`` from 0 to 3. It computes::

    a = x0 + x2;  c = x1 + x3;  d0 = x0 - x2;  d1 = x1 - x3
    y0 = a + c;   y2 = a - c;   y1 = d0 - j*d1;   y3 = d0 + j*d1
    z_m = sat16(round(y_m, shift[s]))
    out_m = sat16(twiddle(z_m, e = (m * i * 4**s) mod 256))

In DIT stage ``s`` the group length is ``L = 4 << 2s`` and ``q = L/4``, and
butterfly ``b`` has the same ``g``, ``i`` and points. It computes::

    t_m = sat16(twiddle_conjugate(x_m, e = (m * i * (256 / L)) mod 256))
    a = t0 + t2;  c = t1 + t3;  d0 = t0 - t2;  d1 = t1 - t3
    y0 = a + c;   y2 = a - c;   y1 = d0 + j*d1;   y3 = d0 - j*d1
    out_m = sat16(round(y_m, shift[s]))

The outputs are written back to the points that were read.

.. list-table:: Scaling shifts per stage
   :header-rows: 1

   * - Transform
     - Stage 0
     - Stage 1
     - Stage 2
     - Stage 3
   * - Forward, chips and regenerated chips
     - 2
     - 2
     - 1
     - 1
   * - Forward, taps
     - 1
     - 1
     - 0
     - 0
   * - Inverse
     - 1
     - 1
     - 0
     - 0

A forward transform of taps has taps at points 0 to 63 and zeros elsewhere,
so each first-stage butterfly reads one tap and its other three inputs are
zero.

Bin unit
~~~~~~~~

For each position ``p`` the bin unit reads the received spectra ``R0`` and
``R1`` and the channel spectra ``H0`` and ``H1`` of the pass's slot, and in a
cancellation pass the regenerated spectrum ``G``. ``N`` is the noise term of
that slot. All products are exact; the sums below are wide enough never to
wrap::

    first pass:          E_a = R_a
    cancellation pass:   E_a = sat16(R_a - round(H_a * G, 12))     (a = 0, 1)
    num   = conj(H0) * E0 + conj(H1) * E1
    power = round(|H0|^2 + |H1|^2, 12) + N
    den   = max(power, 1)
    e     = position of the leading one of den
    index = bits e-1 .. e-7 of den (zero-filled below bit 0)
    T     = (2**22 + (128 + index) / 2) / (128 + index)   (integer division)
    v     = round(num * T, 15 + e)
    cancellation pass:   v = v + G
    v     = clip each part of v to -2**19 .. 2**19 - 1
    k     = digitrev(p)
    out   = sat16(rotate(v, k mod 8))

``rotate`` multiplies by ``exp(+j*pi*r/4)``: for even ``r`` it swaps and
negates parts exactly, and for odd ``r`` it forms the exact sum or difference
of the parts and multiplies by 23,170 with ``round(x, 15)``. For ``r`` = 1 the
result is ``(round(23170*(vI - vQ), 15), round(23170*(vI + vQ), 15))``, and
the other odd values follow by the same rule applied after the even rotation
by ``r - 1``.

Soft mapper
~~~~~~~~~~~

An LLR is a signed 8-bit value in units of 1/16 nat, positive for bit 0.
``t(L) = sign(L) * TANH[min(|L|, 127)]`` with
``TANH[a] = round_half_away(1024 * tanh(a / 32))``. For one dimension (I from
bits 0, 2, 4 and Q from bits 1, 3, 5 of the beat, in the order of TS 25.213
section 5.1.1) with ``ts``, ``t2``, ``t3`` the mapped LLRs of its sign bit and
its amplitude bits::

    QPSK:    v = round(ts * 724, 10)
    16QAM:   v = round(ts * (2048 - t2) * 324, 20)
    64QAM:   v = round(ts * (4096 + round(t2 * (t3 - 2048), 10)) * 158, 20)
    symbol = sat16(round(v * gain, 5))

``gain`` is ``s_llr_tuser[15:10]``, the code's amplitude. Modulation 3 marks
an unused code, whose symbol is zero. The symbol of period ``p`` (0 to 15) and
code ``c`` (1 to 15), which is LLR beat ``15p + c - 1``, is stored at
soft-store address ``16 + 15p + c - 1``.

Regenerator
~~~~~~~~~~~

For period ``p`` from 0 to 15 the regenerator reads the period's 15 symbols,
spreads them with the SF16 OVSF codes and scrambles them. For chip ``i`` (0 to
15) of the period and window point ``n = 16p + i``::

    ovsf(c, i) = (-1) ** (sum over bit b of c[b] * i[3-b])
    u = sum over c = 1..15 of ovsf(c, i) * symbol(p, c)
    chip(n) = sat16(round((uI*zI - uQ*zQ, uI*zQ + uQ*zI), 1))

``zI`` and ``zQ`` are the real and imaginary parts (+1 or -1) of the cell's
downlink scrambling code at the window point's chip, as TS 25.213
section 5.2.2 defines it, with the code restarting at chip 0 of every frame.
The chips are written to soft-store addresses ``16p`` to ``16p + 15``, which
only overwrite symbols of periods already read. ``SCRAMBLING_INIT`` holds the
x sequence's 18-bit state at chip 0 of the frame, so the cell's code number
is set by software. The y sequence always starts at all ones.

The regenerated chips are already in transform input units, so their forward
transform uses the chip shifts and gives ``G`` in the units of ``R``.

Memories and regions
--------------------

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
     - Contents
   * - Chip buffer, one per antenna
     - ``u_chip_buffer0``, ``u_chip_buffer1``
     - live ring at 0 to 255 (chip ``c`` at ``c mod 256``), replayed window at ``256 + n``
   * - Tap store
     - ``u_tap_store``
     - four places of 128 words at ``128q``: live 0 and 1, cancelled 2 and 3; antenna 0 taps then antenna 1 taps
   * - FFT banks
     - ``u_fft_bank0`` to ``u_fft_bank3``
     - eight regions of 64 words per bank
   * - Soft-symbol store
     - ``u_soft_store``
     - 240 symbols at 16 to 255, then 256 regenerated chips at 0 to 255
   * - Output reorder buffer
     - ``u_reorder_buffer``
     - first-pass outputs at 0 to 191, cancellation outputs at 256 to 447

Point ``p`` of a region is in bank ``(digitsum(p) + offset) mod 4`` at address
``base + (p >> 2)``, where ``digitsum`` adds the four base-4 digits of ``p``.
The four points of any butterfly differ in one digit, so they fall in four
different banks.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Base
     - Offset
   * - ``R0``, ``R1``
     - received spectra, antennas 0 and 1
     - 0, 64
     - 0, 1
   * - ``HL0``, ``HL1``
     - live slot's channel spectra
     - 128, 192
     - 2, 3
   * - ``HC0``, ``HC1``
     - cancelled slot's channel spectra
     - 256, 320
     - 2, 3
   * - ``G``
     - regenerated spectrum
     - 384
     - 0
   * - ``Y``
     - output spectrum and inverse transform
     - 448
     - 0

The bin unit reads ``R0``, ``R1`` and the pass's two channel spectra for one
position on port 1, four different banks. It reads ``G`` on port 0 at position
``p`` in the same cycle as it writes ``Y`` on port 0 at position ``p - 16``,
because its pipeline is exactly 16 cycles and positions are swept in order.
``digitsum(p) - digitsum(p - 16)`` is 1 when no borrow leaves digit 2 and 2
when one does, so with equal offsets for ``G`` and ``Y`` the read and the
write are never in the same bank and the sweep never stalls.

Macro clocks
~~~~~~~~~~~~

Each macro clock pin has its own clock gate in the SRAM wrapper, ``u_port0_gate``
in front of ``clk0`` and ``u_port1_gate`` in front of ``clk1``. A gate's enable
must be high in every cycle in which its port is enabled (``csb`` low), and it
should be low in as many idle cycles as possible. The gate latches its enable
while the clock is low, ahead of the edge at which the macro samples ``csb``,
so an enable must settle earlier in the cycle than the port's own enable.
Where the port enable is decided late, by the engine's issue loop, the gate
takes a wider flag from registers outside that loop instead. Nothing is added
to the loop's path to ``addr1`` and ``csb1`` of the FFT banks. While its clock
is stopped a macro holds its last read data, and the read-data registers of
the wrapper stay on the ungated clock.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Macro
     - Port
     - Gate enable
   * - ``u_chip_buffer0``, ``u_chip_buffer1``
     - 0
     - a chip window is being read (``live_window_read`` or ``replay_window_read``), or the chip input writes (``buffer_write``)
   * - ``u_chip_buffer0``, ``u_chip_buffer1``
     - 1
     - a chip window is being read
   * - ``u_tap_store``
     - 0
     - the port's own enable, the registered ``tap_write``
   * - ``u_tap_store``
     - 1
     - a tap job is accepted or still reading its taps (any bit of ``tap_place_busy``)
   * - ``u_fft_bank0`` to ``u_fft_bank3``
     - 0
     - the engine was busy in the cycle before (``engine_active``, ``engine_busy`` registered)
   * - ``u_fft_bank0`` to ``u_fft_bank3``
     - 1
     - ``engine_active``, or the bank's copy read (``copy_read_enable``)
   * - ``u_soft_store``
     - 0
     - the engine owns the store, or the soft mapper or the regenerator writes
   * - ``u_soft_store``
     - 1
     - the engine owns the store, or the regenerator reads
   * - ``u_reorder_buffer``
     - 0
     - the port's own enable, the registered ``reorder_write_enable``
   * - ``u_reorder_buffer``
     - 1
     - the port's own enable, ``reorder_read_enable`` of the output unit

Engine
------

Issue
~~~~~

In every cycle the issue stage decides whether the next butterfly of the
phase issues. It issues when all of these hold:

- each of its four points was written by the previous stage at least one
  cycle earlier (read after write);
- the source of a first stage can serve it (chip buffers: one butterfly a
  cycle, antennas alternating; tap store: one a cycle; soft-symbol store: one
  every two cycles);
- no owner with priority needs a bank port it uses (the bank copy has
  priority on port 1).

A butterfly issued in cycle ``t`` drives the banks' port-1 address and enable
pins in cycle ``t``, its data is at the butterfly's input in cycle ``t + 2``,
and its results drive the banks' port-0 pins in cycle ``t + 10``. A read may
issue in cycle ``t + 11`` or later. In this schedule a butterfly of stage
``s + 1`` never waits: its last source was issued at least 16 cycles before
it. The read-after-write check is still made in every cycle, because a stall
of the source or of a port would otherwise break it.

Two transforms of a pair issue alternately, antenna 0 first, each in its own
stage order.

Inverse transform's last stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Butterfly ``b`` of the last inverse stage produces outputs ``b``, ``b + 64``,
``b + 128`` and ``b + 192``. Output ``b`` is written straight to the reorder
buffer, the next two are written to the banks, and the last, a guard point, is
discarded. In the 128 cycles after the phase the bank copy reads outputs 64
to 191 in order from bank port 1 and writes them to the reorder buffer.

Output
~~~~~~

The output unit sends a pass's 192 reorder-buffer words as ``m_eq`` beats,
starting exactly at the timer unless the pass waits. ``m_eq_tuser`` gives the
block index, with bit 8 set for a cancellation pass, and ``m_eq_tlast`` marks
beat 191. If the previous pass's last beat has not moved at least 6 cycles
before the next pass's timer, the new pass waits and ``OUTPUT_LATE`` is
counted. Its first beat is then offered 6 cycles after that last beat.

Streams
-------

Live chips
~~~~~~~~~~

``s_chip_tuser`` carries the block index of each chip. A block boundary is a
change of ``s_chip_tuser``. After any core reset the core drops live chips
until the next boundary (the dropped part of a block is not counted), and fills the first window's 32 leading guard chips
with zeros. A block whose index is not the previous index plus one (modulo
200), or which ends before 192 chips, restarts the framing and is counted in
``LIVE_DROPPED``. The block at which the error is seen starts the new framing,
so only the window that needed the missing chips is lost. A block longer than
192 chips is counted in ``LIVE_DROPPED`` at its 193rd chip. Its chips from
there on are dropped, the framing restarts at the next boundary, and the
block's own window is lost. Setting ``ENABLE`` restarts the framing as after a
core reset. Chips taken while ``ENABLE`` is 0 give no boundary, so the block of
the first chip taken after ``ENABLE`` is set is dropped.

Window ``w`` is complete when chip 31 of block ``w + 1`` is accepted. The core
holds ``s_chip_tready`` low while the first stage reads the live window (129
cycles), on the window's last chip until the engine can start the first
pass, and for 2 cycles after a window's last chip is accepted, whether or not
a first pass reads the window.

A first pass needs the live slot's channel spectra. If ``HL`` does not hold the
block's slot, and the tap store holds that slot's set, the live tap transforms
run first while the window's last chip waits. If the store does not hold the
set, the block is dropped and counted in ``LIVE_DROPPED``. After a core reset
the core therefore sends nothing until a complete new tap set for the block's
slot has arrived. ``HL`` and the store are read once for the window, when its
last chip is admitted two cycles before it can be accepted, so a block is
dropped only when neither held a complete set of its slot in that cycle.

Taps
~~~~

A tap set is 129 beats: 64 taps of antenna 0, 64 of antenna 1, then the noise
term in bits 15:0, with ``s_tap_tlast`` on beat 128. ``s_tap_tuser[4:0]`` is
the slot in the frame and ``s_tap_tuser[5]`` is set for a cancelled slot. A
set with ``s_tap_tlast`` on any other beat is discarded and counted in
``TAP_ERRORS``. A malformed set leaves the place it was written to empty.

A live set is written to the live place that holds the same slot, else to a
free place, else to the place whose slot is neither the current live slot nor
the next. The current live slot is that of the block being received. Until a
live beat has been accepted after a core reset it is unknown, and no live
place is replaced. If both places hold those two slots, the set waits, which
can hold ``s_tap_tready`` low for up to one slot. A cancelled set is always accepted.
It is written to the cancelled place of the same slot, else a free one, else
the older one, so the tap stream never waits for the decoder. Any set waits
while a tap transform reads the place that it would take. A pass whose set is
overwritten before its transform is dropped.

A new set of the slot that ``HL`` or ``HC`` already holds leaves ``HL`` and
``HC`` as they are. The passes of that slot go on with the spectra already
held, and the new set is used from the next tap transform of that slot, which
runs once ``HL`` or ``HC`` has held another slot, or after a core reset.

A cancellation pass needs ``HC`` to hold its slot. If it does not and the
store holds the set, the cancelled tap transforms run before the pass, and
their length counts in ``T`` for that period. If the store does not hold the
set, the pass is dropped.

Replayed chips and LLRs
~~~~~~~~~~~~~~~~~~~~~~~

In the period of live block ``w`` the core expects the replayed window and the
LLRs of block ``w - LAG`` (modulo 200). ``LAG`` ranges from 1 to 99 blocks.
When ``LAG`` is raised by one, two periods in a row expect the same block, and
each of them takes its own windows of that block and runs its own pass.
While ``CONTROL.CANCEL_ENABLE`` is 0 both streams accept and discard every
window. On each stream a window whose index is the expected
one is accepted when its area is free. Once a stream has taken a complete
window of the expected block in a period, a second window of that block in the
same period is discarded through its tlast and counted in
``WINDOW_DISCARDED``, whether or not the first one is still held. A window
that is older (up to 100 blocks behind the expected index) is discarded and
counted in the same way. A newer window waits, with ``tready`` low, until its
period. When a pass is dropped, whatever its streams had delivered is freed,
so a late window costs only its own pass.

Ownership rules
~~~~~~~~~~~~~~~

These rules settle cases that the Murphi models of the region hand-off and
the issue pipeline (``model/murphi/``) showed the rest of this section to
leave open (document Murphi models, section Findings). Each has a testbench
case.

- A pass is dropped at its start if its half of the reorder buffer still
  holds a pass that has not been completely sent, so a stalled sink never
  has its unsent words overwritten.
- When a pass is dropped, the replayed-chip and LLR inputs are told its block
  index. A complete window of that block is freed, one being received is taken
  through its tlast and discarded, and on a stream that has not delivered one
  yet, a window not yet started is accepted and discarded when it comes,
  until the next period starts. These windows
  are not counted in ``WINDOW_DISCARDED``, because the drop is counted in
  ``CANCEL_DROPPED``. A unit frees only a window of the dropped block. A
  window that starts after its pass was dropped and has its tlast early or
  missing is counted in ``WINDOW_DISCARDED``.
- A malformed replayed or LLR window drops only its pass. The period's first
  pass and tap transforms go on.
- If a stream becomes ready in the cycle its pass is dropped, the drop wins.
- A live block dropped for missing taps still opens its period, so its
  cancellation pass is still expected.
- The sequencer returns the replay area and the chip buffers' write port from
  its own owner registers, whatever phase the engine was in when a pass was
  abandoned.
- The read-after-write check covers all ten butterflies in flight, including
  the one whose results are written in the current cycle, because a read in
  the cycle of a write to the same word returns the old data.
- The first stage of the regenerated transform issues in its cycles 0, 2, up
  to 126, and stage 1 starts in cycle 128.
- The bank copy starts in the cycle after the inverse transform's last bank
  write. Started later, it would stall the next job's second stage.

Clocks and resets
-----------------

``core_clk`` runs at 82.5 MHz and ``hclk`` at 50 MHz, asynchronous to each
other. Each has an active-low reset, asserted asynchronously and released
through a two-flop synchronizer. In ``test_mode`` the synchronizers are
bypassed.

A core reset alone stops the engine, holds every core stream's ``tready`` low
and drops the work in progress. The register block keeps its contents and
shows the core as in reset. While in reset, and until it holds a
configuration, the core drives a configuration-needed level to the register
block. The register block sends its configuration whenever it sees that level,
and otherwise only after software writes ``CONTROL``, ``LAG`` or
``SCRAMBLING_INIT``. The core starts no block before it holds a configuration,
and applies a new one at the next block boundary.

An hclk reset alone returns the registers to their reset values and abandons
the hclk side of a handshake. The core keeps running on its last accepted
configuration, and it is not sent the reset values. The configuration crosses
by a four-phase request and acknowledge handshake whose data register is
loaded with the request and is not cleared by ``hresetn``, so a transfer cut
by a reset is taken whole or not at all.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - the assertion clears every control flop at once, and the release must
       pass the two-flop synchronizer after the level is seen
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - as for the core

A reset shorter than this is not supported. A transfer may start in the
first cycle after a reset ends, and it is accepted as soon as the logic behind
the port is out of reset.

Accuracy
--------

The reference model compares the equalized chips with a floating-point linear
MMSE equalizer applied to the same windows, and with the transmitted chips.
For a single path with a delay of at most 32 chips the first and last 32 kept
points are as good as the middle ones. A multipath channel makes the MMSE
filter longer than the channel, so its edge points carry more error even
within 32 chips, and at a 64-chip spread the last 32 kept points are the worst.
The figures and the limits that the model's tests hold them to are in the
reference model's guide, section Accuracy.

Floorplan
---------

The die is 4,035 by 1,834 um (2.2:1, west to east) with a 10 um core inset.
The nine macros (2,467,025 um2) stand in two rows of five columns, without
90-degree rotation, so their met4 pins leave vertically.

.. list-table::
   :header-rows: 1

   * - Column
     - Top row
     - Bottom row
   * - 1
     - ``u_chip_buffer1`` (R0)
     - ``u_chip_buffer0`` (MX)
   * - 2
     - ``u_tap_store`` (R0)
     - none: register block and crossings
   * - 3
     - ``u_fft_bank2`` (R0)
     - ``u_fft_bank0`` (MX)
   * - 4
     - ``u_fft_bank3`` (MY)
     - ``u_fft_bank1`` (R180)
   * - 5
     - ``u_reorder_buffer`` (R0)
     - ``u_soft_store`` (MX)

Every macro's port-0 edge (the LEF's south edge, with 7 of the 9 read-address
bits of a 512x32 macro) faces the 659.9 um middle channel, which holds most of
the logic. The outer channels are about 160 um tall, and each macro's read data
is registered on its outer edge. Banks 1 and 3 are mirrored, so all four banks'
read-address pins stand at the corners of the 120 um gap between columns 3 and
4, where the issue logic is placed. Column 1 is 45 um inside the west core edge,
because its west side holds port-0 pins, and the other gaps are 100 um. Each
macro has a 10 um halo, and the narrow channels between columns carry soft
placement blockages so that their mouths do not congest. The issue gap and
column 2's free bottom slot are blocked the same way except for the 120 um
next to the middle channel, where the read-address pins and the register
block stand, so that the placer does not fill the issue gap with butterfly
logic. Macro top edges stand
0.8 um above a multiple of 6.9 um.

Live chips, replayed chips and taps enter on the west edge, LLRs and ``m_eq``
on the east edge, and control, clocks, resets and test on the south edge.

Signals route on met1 to met4, and met5 carries power only. The grid is met1
rails, 1.6 um met4 straps at a 27.14 um pitch and 1.6 um met5 straps at a
27.2 um pitch, with the macros' met4 rings joined to the met5 straps. VDD and
VSS are fed at the west and east ends of the met5 straps, where the chip's grid
continues, and the SRAMs' ``vccd1`` and ``vssd1`` join them. The static drop
must stay within 3% of the supply per rail with every macro taken at 4 mW.

Timing before the detailed route rests on wire estimates calibrated on the
extraction of run N2 (flow of e22d21f). The global routes are estimated per
layer, with the resistance of a minimum-width wire from the kit's extraction
rules (1.665 ohm/um on met1 and met2 and 0.232 ohm/um on met3 and met4 at
ss, 0.937 and 0.127 ohm/um at ff) and the capacitance extracted per layer
(0.157 to 0.210 fF/um at ss, 0.129 to 0.176 fF/um at ff). The placement
estimate knows only Steiner length, so it takes N2's extracted totals over
the nets longer than 100 um per Steiner um, which are 1.69 ohm/um and
0.213 fF/um at ss and 1.18 ohm/um and 0.175 fF/um at ff. It cannot see a
route around a macro, which on N2 was up to 3.8 times the Steiner length, so
paths that cross a macro are judged on the global routes. Before routing,
every wire over 440 um is buffered that reaches an SRAM input or a port,
or whose slew on the placement estimate exceeds 1.0 ns, because on that
length a 1x scan flop driving an SRAM pin and two antenna diodes reaches the
1.5 ns transition limit at ss, and a port's driver is a buf_2 outside the
block. Other nets are kept within the limit by the slew repair alone.

The outline was sized at RTL freeze from the first full layout on a 3,795 by
1,725 um die, whose standard cells (822,434 um2 after routing), taps
(63,007 um2) and macros (2,467,020 um2) filled 52.2% of the core. This die
puts the same area at 46.0%. The extra height went to the middle channel,
which holds the logic, and the extra width to the narrow column gaps and the
east margin.

The clock tree is described in the document Clock tree.

Scan
----

Full scan has eight chains. Chains 0 to 6 hold the ``core_clk`` flops,
balanced, and chain 7 holds the ``hclk`` flops. The clock gates of the bin
unit, soft mapper, regenerator, tap input, butterfly datapath, bank switch,
chip input, output unit, register block and SRAM wrappers take ``scan_en``
on their test enable. The register block's gates are on ``hclk``, so their
flops are in chain 7.
