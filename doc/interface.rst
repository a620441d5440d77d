Artvin-DEI interface
====================

Artvin-DEI drives a phase modulator with an m-sequence, samples the balanced photodetector through a 14-bit ADC at 100 MSPS and returns either a delay map of the whole code (search) or the phase and delay of up to eight reflections (tracking). This manual defines what is seen at the pins and through the registers, with the arithmetic that the results follow, so that a testbench can be written from it alone.

Pins
----

All signal pins are on 3.3 V pads. Inputs are sampled on the rising edge of the core clock unless stated.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - side
     - function
   * - ``adc_clk``
     - in
     - south
     - ADC data clock, 100 MHz. It is the core clock (``core_clk``); in scan shift it runs at 25 MHz.
   * - ``adc_data[13:0]``
     - in
     - south
     - ADC sample, two's complement, valid 1.0 to 4.5 ns after the rising ``adc_clk`` edge that it belongs to
   * - ``adc_ovr``
     - in
     - south
     - ADC overrange flag, timed as ``adc_data``
   * - ``mod_code``
     - out
     - south
     - code chip to the modulator (1 or 0)
   * - ``mod_clk``
     - out
     - south
     - 50 MHz chip clock, ``core_clk`` divided by two
   * - ``res_data[3:0]``
     - out
     - north
     - result nibble, double data rate on ``res_clk``
   * - ``res_valid``
     - out
     - north
     - high while a record is sent
   * - ``res_clk``
     - out
     - north
     - 50 MHz result clock, the same divided clock as ``mod_clk``
   * - ``rst_n``
     - in
     - west
     - chip reset, active low, asynchronous
   * - ``sync_in``
     - in
     - west
     - restart request, asynchronous, rising edge
   * - ``irq``
     - out
     - west
     - interrupt, active high
   * - ``lock``
     - out
     - west
     - every enabled tracking channel is locked
   * - ``spi_cs_n``, ``spi_sclk``, ``spi_mosi``
     - in
     - west
     - SPI slave, mode 0, up to 20 MHz
   * - ``spi_miso``
     - out
     - west
     - SPI data out, driven low while ``spi_cs_n`` is high
   * - ``scan_en``, ``test_mode``
     - in
     - east
     - scan shift enable and test mode, both low in operation
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - east
     - four scan chains; ``scan_out`` is low while ``test_mode`` is low

Pin timing
~~~~~~~~~~

The divided clock toggles on the falling edge of ``core_clk``. ``mod_code`` changes only on the rising core edge that follows a rising edge of ``mod_clk``, so a chip is valid from 5 ns after one ``mod_clk`` rise to 5 ns after the next, 15 ns before the rising edge that the modulator uses.

``res_data`` and ``res_valid`` change on every rising core edge, and each ``res_clk`` edge lies 5 ns from the data transitions. A receiver takes a nibble on each ``res_clk`` edge.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - functional mode
     - scan shift mode
   * - ``core_clk``
     - ``adc_clk`` pin
     - 10 ns
     - 40 ns
   * - ``mod_clk``, ``res_clk``
     - ``core_clk`` divided by two on its falling edge
     - 20 ns
     - 80 ns
   * - ``spi_sclk``
     - ``spi_sclk`` pin, asynchronous to ``core_clk``
     - 50 ns or longer
     - replaced by ``core_clk``

In functional mode (``func``) ``test_mode`` and ``scan_en`` are low. In scan shift mode (``shift``) ``test_mode`` is high, the core reset follows ``rst_n`` directly, the SPI logic runs on ``core_clk`` and every flip-flop is on one of the four chains.

Resets
------

The chip has three reset domains, and each can be reset alone.

``rst_n`` low resets everything, registers included. The core leaves reset on the second rising ``core_clk`` edge after ``rst_n`` rises. The SPI slave then stays in reset until ``spi_cs_n`` has been seen high for three core cycles, so that a frame interrupted by ``rst_n`` is ignored to its end. A frame may start when ``spi_cs_n`` falls 100 ns or more after ``rst_n`` rises, provided ``spi_cs_n`` was high before.

``spi_cs_n`` high resets the SPI bit counter and shift register only. A frame that ``spi_cs_n`` ends early is discarded. A write whose last bit was taken is not affected, because the completed command and its data are held under ``rst_n`` alone until the core has taken them.

The soft reset (``CONTROL.SOFT_RESET``) holds the datapath in reset: ADC capture and overrange counter, front end, channels, loop engine, map engine, result FIFO and result port. The registers, the SPI slave and the modulator keep running. While the soft reset is set, ``res_valid`` stays low, no record is queued, a write to ``CH_DELAY`` is ignored and sets ``IRQ_STATUS.WRITE_IGNORED``, and the datapath registers read as their reset values. When the soft reset is cleared while ``CONTROL.RUN`` is set, a restart follows.

No port accepts a transfer while the logic behind it is in reset.

Operation
---------

Code and period
~~~~~~~~~~~~~~~

The code has N = 2^d - 1 chips, with d from ``CODE.LENGTH`` (d = 7 to 10, so N = 127 to 1,023). Chips are sent at 50 Mchip/s, two core cycles each, so a code period has 2N cycles and 2N delay bins.

The code generator is a 10-bit shift register s. The current chip is s[0] and s[i] holds the chip sent i chips earlier. One step sets s to {s[8:0], f} with f the XOR of the bits of (s AND ``TAPS``). Chip 0 of every period is sent with s = ``SEED``. The lanes' code generators start from ``SEED`` at a restart and run on across epochs, which matches the sent code only for an m-sequence of degree d. Every code that a restart puts in force must therefore have ``TAPS`` hold a primitive recurrence of degree d that uses bits 0 to d-1 only, and ``SEED`` bits d-1 to 0 not all zero. Otherwise maps and records are undefined until a restart puts such a code in force. The host changes ``CODE``, ``TAPS`` and ``SEED`` with ``CONTROL.RUN`` clear, or with no restart between the writes. The defaults (d = 10, ``TAPS`` = 0x240, ``SEED`` = 0x001) give c[j+1] = c[j-6] XOR c[j-9].

Bins
~~~~

Let edge t be a rising ``core_clk`` edge. A period starts at its epoch edge E, where ``mod_code`` begins chip 0, and the sample taken at edge E + i (i = 0 to 2N-1) is sample i of that period. Bin b (0 to 2N-1) of the period is the correlation of the baseband samples with the code delayed by b half-chips:

  I_b = sum over i of sign(c[floor((i - b) / 2) mod N]) x I[E + i]

and Q_b likewise, where sign(0) = +1 and sign(1) = -1 and I[t], Q[t] are the front end's outputs for the sample taken at edge t. A reflection whose ADC sample at edge t carries the chip that ``mod_code`` began at edge t - b appears in bin b. The ADC's own pipeline delay and the optical path are part of b and are calibrated by the host.

Front end
~~~~~~~~~

Each sample x1 (``adc_data``, signed) passes through DC removal and a heterodyne mixer:

#. DC removal. With ``DC.ENABLE`` set, dc = A >>> k and x2 = x1 - dc, then A becomes A + x1 - dc, where A is a signed accumulator that the datapath reset clears and k is ``DC.SHIFT`` (values below 4 act as 4). With ``DC.ENABLE`` clear, A is held at 0 and x2 = x1.
#. Heterodyne oscillator. The phase p is a 32-bit accumulator. Sample t is mixed at p(t), and p advances by ``HET_FREQ`` each sample. A restart sets p to 0 for the sample taken at the restart edge.
#. Sine table. With the 8-bit phase u = p[31:24], quadrant q = u[7:6] and index n = u[5:0], S(u) is T[n], T[63-n], -T[n] or -T[63-n] for q = 0, 1, 2 or 3, and C(u) = S(u + 64 mod 256). T[n] = round(511 sin(pi (2n+1) / 256)):

   6, 19, 31, 44, 56, 69, 81, 94, 106, 118, 130, 142, 154, 166, 178, 190, 201, 213, 224, 235, 246, 257, 268, 279, 289, 299, 309, 319, 329, 338, 348, 357, 366, 374, 383, 391, 399, 407, 414, 421, 428, 435, 441, 448, 454, 459, 465, 470, 474, 479, 483, 487, 491, 494, 497, 500, 502, 505, 506, 508, 509, 510, 511, 511

#. Mixer. I = sat((x2 C(u) + 256) >>> 9) and Q = sat((-x2 S(u) + 256) >>> 9), where sat limits to -16,384 to 16,383. I and Q are 15-bit signed.

The mixer also passes the real input's image at -2 x ``HET_FREQ``, and the lanes take part of it. Where ``HET_FREQ`` lies within about 1/(8N) turn of 0 or half a turn, the image falls on the reflection and the two beat, so that periods near a null of the beat see little or nothing of the reflection. Elsewhere the image moves D and F off the reflection's delay and phase: by up to about 0.75 bin where ``HET_FREQ`` lies within 0.15/N turn of a quarter or three quarters of a turn, where the image is near half the sample rate, and by up to about 0.15 bin at other values.

Every sample reaches the lane accumulators exactly six core cycles after the edge that took it at the pin, in every mode and configuration. The lanes, the loop engine and the map engine act six edges after the pins in the same way, so their events for the period that starts at epoch E fall at edge E + 6 and later.

The ADC capture, its overrange count and the front end (DC accumulator and oscillator phase included) take every sample whether ``CONTROL.RUN`` is set or not, and only ``rst_n`` and the soft reset hold them. A write of ``DC`` taken at edge T applies from the sample taken at edge T. After the write that clears the soft reset is taken at edge T, the first sample is taken at edge T + 2. After ``rst_n`` the first sample is taken at the fourth rising core edge after ``rst_n`` rises.

Lanes and channels
~~~~~~~~~~~~~~~~~~

The chip has 8 channels of L lanes. L is read from ``ID.LANES``. Lane k (0 to L-1) of channel c accumulates bin w_c + k (mod 2N) over one period, where w_c is the channel's window start for that period. The prompt lane is P = L / 2 (integer division), with the early lane P - 1 and the late lane P + 1. Lane sums are 26-bit signed and cannot overflow.

Search
~~~~~~

With ``CONTROL.MODE`` = 0 the windows tile the bins. Pass j of a map places channel c at w_c = 8Lj + cL, so a map takes M = ceil(2N / 8L) passes, one period each. A lane whose bin is 2N or more takes no part, so no bin wraps or is counted twice. A map is ``MAP.SWEEPS`` + 1 sweeps of M passes. ``MAP.SWEEPS`` is read at edge E + 6 of the period that runs the last pass of each sweep, and the map ends with that sweep when its index, counted from 0, is ``SWEEPS`` or more. The first sweep writes each bin, and later sweeps add to it, with 32-bit sums that wrap.

The map has two buffers. One fills while the other is drained to the result port. The swap is decided at the decision edge E + 38 of the period after the map's last pass (see Mode changes). The map is taken for sending there if the other buffer's last record was queued by edge E + 37 (``IRQ_STATUS.FRAME_DONE`` set), the buffers swap once its last pass has been written, and the next map starts with the pass that has already run (after a restart, see Restart). Otherwise the completed map waits and that period is lost. While the map waits, the next pass is run again each period until a decision edge takes the map for sending, ``STATUS.MAP_WAITING`` is set, ``WAIT_COUNT`` counts the decision edges at which it waits and ``IRQ_STATUS.MAP_WAIT`` is set. At N = 1,023 the drain takes about 32,800 cycles and a map at least 65,472, so no wait occurs. Waits occur at short codes.

After each swap the drained buffer is sent as a map frame: one header record and then the 2N bin records in bin order. Frame records are contiguous in the FIFO.

Tracking
~~~~~~~~

With ``CONTROL.MODE`` = 1 every enabled channel tracks one reflection. Channel c keeps a delay estimate D (24 bits, 13 of them fraction, in bins), a carrier phase F (32 bits, 16 of them fraction, in carrier cycles) and a carrier frequency R (24-bit signed, 2^-24 cycle per period). Its window is centred on the prompt bin round(D) = (D + 4096) >> 13 (mod 2N), so w_c = round(D) - P (mod 2N).

After each period the loop engine updates every enabled channel from the period's early, prompt and late sums (E, Pr, Lt, each an I and Q pair):

#. Magnitudes. |X| = abs(X_I) + abs(X_Q) for each of E, Pr and Lt.
#. Delay discriminator. num = |Lt| - |E| and den = |Lt| + |E|. q = 0 if den = 0, otherwise q = sign(num) floor(4096 abs(num) / den), so q is the offset of the reflection from the prompt bin in units of 2^-12 bin.
#. Phase. The angle a of (Pr_I, Pr_Q) is found by CORDIC, with 2^16 units per turn. If Pr_I < 0 the start is x = -Pr_I, y = -Pr_Q, z = 32768, otherwise x = Pr_I, y = Pr_Q, z = 0. Then for i = 0 to 13, with x and y updated together from their old values: if y >= 0, x += y >>> i, y -= x >>> i and z += a_i, otherwise x -= y >>> i, y += x >>> i and z -= a_i. The angles a_0 to a_13 are 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1. a = z mod 2^16. x and y need 29 bits.
#. Carrier loop. e = a - F[15:0], taken as a 16-bit signed value. R becomes sat24(R + ((e << 8) >>> ``LOOP.KI``)), then F becomes F + (R >>> 8) + (e >>> ``LOOP.KP``) modulo 2^32, using the new R. e is sign-extended before each shift.
#. Delay loop. The measured delay is m = pb x 8192 + 2q, where pb is the prompt bin of the period that was measured. err = m - D, wrapped into [-N x 8192, N x 8192). D becomes D + (err >>> ``LOOP.KD``), wrapped into [0, 2N x 8192). Because the error is taken against the measured window and not against round(D), D settles on the delay that the discriminator measures and not on a rounding boundary.
#. Lock. A channel that is not locked becomes locked when |Pr| >= ``LOCK_THRESHOLD``. A locked channel stays locked while |Pr| >= ``LOCK_THRESHOLD`` - ``LOCK_HYSTERESIS``, where the difference is taken as 0 when ``LOCK_HYSTERESIS`` is the larger, and is unlocked otherwise. The channel's own lock bit, as the previous update or event left it, selects the threshold (see Lock hysteresis).
#. Record. A tracking record with the new F and D is queued, in channel order.

All eight updates land within 32 cycles of the end of the period. The estimate D as it stands after edge E + 37, E being the epoch that ends the measured period, sets the window of the period that starts at the next epoch, so a ``CH_DELAY`` write that the core takes at edge E + 37 or earlier reaches that window. The channel's second code generator is moved to the new window during the period that starts at E and takes over at the next epoch. A delay change therefore reaches the window two periods after the period that was measured.

A disabled channel makes no update and no record, its lock bit is 0 and its estimate holds. ``CHANNEL_ENABLE`` is read at edge E + 6 of each period, so a write that the core takes at edge E + 5 or earlier applies to the period that starts at E. In search mode every channel takes part.

Lock hysteresis
~~~~~~~~~~~~~~~

With one threshold, a channel whose |Pr| lies near ``LOCK_THRESHOLD`` may change its lock bit every period, and the ``lock`` pin and ``IRQ_STATUS.LOCK_CHANGE`` follow it. ``LOCK_HYSTERESIS`` (release 1.1) lowers the threshold at which a locked channel is released, so that a channel whose |Pr| stays between ``LOCK_THRESHOLD`` - ``LOCK_HYSTERESIS`` and ``LOCK_THRESHOLD`` keeps the bit it had. When ``LOCK_HYSTERESIS`` is ``LOCK_THRESHOLD`` or more, the lower threshold is 0 and a locked channel stays locked until one of the events below clears its bit.

The reset value of ``LOCK_HYSTERESIS`` is 0, which makes both thresholds ``LOCK_THRESHOLD``. The chip then behaves as release 1.0, cycle for cycle at every pin. Release 1.0 has no ``LOCK_HYSTERESIS``: its address 0x12 reads as 0 and ignores writes.

The lock bit is the state of the decision, and only the loop update and the events in the table change it. ``STATUS`` bits 15:8 and the locked bit of each tracking record show it.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``LOCK_THRESHOLD``, ``LOCK_HYSTERESIS`` or ``LOOP`` written while tracking
     - A write changes no lock bit by itself. Each update reads the three registers within the first 32 cycles after the epoch that ends the measured period. A write that the core takes 32 or more cycles after an epoch, and before the next epoch, applies to the update made at that next epoch and to every later one. A write taken within the first 32 cycles after an epoch may reach that epoch's update for some channels and not for others, so the host writes outside that window when the result must be defined.
   * - channel disabled
     - Its lock bit is cleared at edge E + 7, E being the epoch that ends the first period for which it is disabled, and it gets no update. The ``lock`` pin follows the bits one edge later (E + 8).
   * - channel enabled again
     - It starts unlocked, and locks at the first update whose |Pr| is ``LOCK_THRESHOLD`` or more.
   * - ``CH_DELAY`` written
     - The lock bit is kept. The next update decides with the threshold that the kept bit selects.
   * - soft reset
     - Every lock bit is cleared with the rest of the datapath state, so every channel starts unlocked. ``LOCK_THRESHOLD`` and ``LOCK_HYSTERESIS`` keep their values.
   * - ``rst_n``
     - Every lock bit is cleared, ``LOCK_THRESHOLD`` returns to 0x10000 and ``LOCK_HYSTERESIS`` to 0.
   * - mode change to search
     - Search mode makes no loop update, so the lock bits hold their values and the ``lock`` pin is low. A disabled channel's bit is still cleared.
   * - mode change back to tracking
     - The first update decides from the held bits, so a channel that was locked when tracking stopped is released only below the lower threshold.
   * - restart
     - The discarded periods make no update. The lock bits hold, except that a channel disabled for any period, a discarded one included, has its bit cleared at that period's end. A period that the restart cuts short ends at the restart edge R, so a channel disabled for that period has its lock bit cleared at edge R + 7, or, when that channel takes part in the update of the last complete period and that update still runs at edge R + 7, on the edge after the update ends, so that the update's decision and record come first. A period stopped by clearing ``CONTROL.RUN`` ends in the same way at the restart that follows. The ``lock`` pin follows the bits one edge later (R + 8), and ``CHANNEL_ENABLE`` as at any other time. A channel that is still disabled at R takes no part in the pin, so the pin and ``IRQ_STATUS.LOCK_CHANGE`` do not move. A channel enabled again by a write that the core takes before R is unlocked from edge R + 7 on, so in tracking a high pin falls at R + 8 and ``LOCK_CHANGE`` is set.

Restart
~~~~~~~

A restart starts a new period at its restart edge R: ``mod_code`` begins chip 0 with s = ``SEED``, every channel's code generators restart with it, the heterodyne phase is cleared, and the current ``CODE``, ``TAPS``, ``SEED`` and ``HET_FREQ`` take effect. R is always a rising core edge that follows a rising edge of ``mod_clk``. When ``sync_in`` is first seen high at edge s (it must stay high for 20 ns), R is edge s + 2 or s + 3, whichever follows a rising ``mod_clk`` edge. For a request made by a register write taken at edge T, R is edge T + 2 or T + 3, whichever follows a rising ``mod_clk`` edge, and for the end of the soft reset it is edge T + 4 or T + 5, T being the edge that takes the write that clears ``SOFT_RESET``. A write's request and a ``sync_in`` rise first seen at the same edge give one restart, at the edge that ``sync_in`` alone gives. The sources are: ``sync_in`` rising, a write of 1 to ``CONTROL.RESTART``, ``CONTROL.RUN`` set from 0, and the end of the soft reset while ``CONTROL.RUN`` is set.

The period interrupted by a restart is discarded without touching the lanes' held sums, so the loop and map work on the last complete period finishes with its own data. Its loop update uses that period's channel enables, code length and taps, and the write of its map pass uses that period's 2N. A restart on an epoch edge (R = E) cuts the period that would have ended there. The first full period after the restart (the one that starts at R) is discarded too, because far reflections still carry the old code in it: it gives no loop update, no record and no map pass. A partial map is discarded and the next map starts at pass 0. A completed map, one whose last pass is the last complete period or earlier, is kept and is taken for sending as any other (see Search), but the next map then measures pass 0 in the period after the one in which that decision edge falls. A frame already being drained is completed. Writes to ``CODE``, ``TAPS``, ``SEED`` and ``HET_FREQ`` do nothing until the next restart. Until the first restart after ``rst_n``, the code in force is the one of the registers' reset values (N = 1,023).

With ``CONTROL.RUN`` clear the modulator holds ``mod_code`` low, the lanes are idle and no record is made. A write that clears ``RUN``, taken at edge T, stops the code after T and discards the current period and the partial map. A period that ends at T or earlier is complete, and its update is made. A frame being drained is completed.

Mode changes
~~~~~~~~~~~~

Unless ``CONTROL.RUN`` is clear, the mode changes only at a decision edge, the rising core edge E + 38 of the period that starts at epoch E. A period has its decision edge unless a restart comes at edge E + 32 or earlier or a write that clears ``CONTROL.RUN`` is taken at edge E + 31 or earlier, so with R from E + 33 to E + 37 the decision is still made. The change is made there when ``CONTROL.MODE`` holds the new value from edge E + 37 or earlier and no map frame is being queued (the last frame's ``IRQ_STATUS.FRAME_DONE`` was set at edge E + 37 or earlier). Otherwise the change waits for the next decision edge, so a frame is never cut. A completed map that waits to be sent at the edge of the change is discarded, including a map whose last pass is the period that ends at E, so a change written while maps wait is made at the first decision edge after the frame in progress.

With ``CONTROL.RUN`` clear the change needs no decision edge. It is made at the first core edge at which the map engine has stopped, no map frame is being queued (``STATUS`` bit 3) and no map taken for sending waits for its swap. The map engine stops six edges after the code, so the change is made at edge T + 7 at the earliest, T being the edge that takes the write that clears ``RUN``. A completed map that still waits after the last decision edge of the stopped code is discarded, whether or not ``MODE`` changes in the same write. A map already taken for sending (see Search) is swapped in and sent whole as one more frame, and the change waits for that frame too.

``CONTROL`` takes a write on the third rising core edge after the 40th rising ``spi_sclk`` edge of its frame. A mode write therefore reaches the period that starts at E when that ``spi_sclk`` edge comes before core edge E + 35, and it waits for the next period when the edge comes after core edge E + 35. Within the synchronizer's setup and hold window around edge E + 35 the write may be taken one edge later, so a host that needs a defined period keeps the 40th rising edge clear of that window.

``STATUS.MODE_PENDING`` is set from the write until the edge that makes the change. The period in which the change takes effect gives no record and no pass, and the next period is the first in the new mode. A change to tracking discards the partial map, and the first tracking period's window comes from D as it stands after edge E + 37 of the period in which the change is made. A change to search starts a new map with pass 0 in that next period.

Records and the result port
---------------------------

Records are 64 bits and are sent most significant nibble first, one nibble per core cycle, with ``res_valid`` high for all 16 cycles. A record always starts in a cycle whose nibble is taken by a rising ``res_clk`` edge, so bits 63 to 60 go with a rising edge and bits 59 to 56 with the following falling edge. Records may follow one another with no gap.

.. list-table:: Tracking record
   :header-rows: 1

   * - bits
     - field
   * - 63:32
     - carrier phase F
   * - 31:8
     - delay estimate D
   * - 7:6
     - type, 0
   * - 5:3
     - channel
   * - 2
     - locked
   * - 1
     - ``adc_ovr`` was high for a sample of the measured period
   * - 0
     - 0

.. list-table:: Map header record
   :header-rows: 1

   * - bits
     - field
   * - 63:48
     - map sequence number: the count of maps swapped in for sending since the datapath reset, before this one, modulo 2^16
   * - 47:36
     - bin count 2N
   * - 35
     - buffer sent: 0 for the first map after the datapath reset, then alternating
   * - 34:14
     - 0
   * - 13:8
     - index of the map's last sweep, counted from 0 (see Search)
   * - 7:6
     - type, 1
   * - 5:0
     - 0

A bin record holds the bin's I sum in bits 63:32 and its Q sum in bits 31:0. It has no type field: the header says how many follow.

The result FIFO holds 512 records, the record being sent on the port included. When it is full a tracking record is dropped, ``DROP_COUNT`` counts it and ``IRQ_STATUS.RECORD_DROPPED`` is set, while the map drain waits for space and loses nothing.

SPI
---

The slave works in mode 0: ``spi_mosi`` is taken on the rising ``spi_sclk`` edge and ``spi_miso`` changes on the falling edge, most significant bit first. A frame starts when ``spi_cs_n`` falls with ``spi_sclk`` low, and ``spi_cs_n`` must be high for at least 50 ns between frames. After a frame that ``rst_n`` cut, ``spi_cs_n`` must be high for at least 100 ns before the next frame starts (see Resets). ``spi_sclk`` must be high and low for at least 25 ns each, and ``spi_cs_n`` must fall at least 25 ns before the first rising ``spi_sclk`` edge.

``spi_miso`` is driven at all times and is low while ``spi_cs_n`` is high; it goes low after ``spi_cs_n`` rises, when the host no longer samples it. It is not three-state, because the kit's three-state and bidirectional pads are characterized only up to 10 pF, below the 10 pF board load with the pad's own 0.25 pF, so their delay could not be timed at the specified load. The output pad sg13g2_IOPadOut16mA is characterized up to 15 pF. A board that shares the MISO line between several slaves needs a three-state buffer enabled by ``spi_cs_n``.

.. list-table::
   :header-rows: 1

   * - frame
     - bits from the host
     - bits to the host
   * - write
     - command (bit 7 = 0, bits 6:0 address), 32 data bits
     - zeros
   * - read
     - command (bit 7 = 1, bits 6:0 address), 8 turnaround bits, 32 bits ignored
     - zeros for 16 bits, then the 32-bit register value

Every register takes a write on the third rising core edge after the 40th rising ``spi_sclk`` edge of its frame, or one edge later when that ``spi_sclk`` edge falls within the synchronizer's setup and hold window. A read returns the register as it stood about 50 ns after the 8th rising edge. Edges after the 40th (write) or 48th (read) are ignored until ``spi_cs_n`` rises. Unused addresses read as 0 and ignore writes.

Registers
---------

Addresses are word addresses. Fields not listed read as 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - read
     - 0xA7DE0800 + L
     - [31:16] 0xA7DE, [15:8] channels (8), [7:0] ``LANES``
   * - 0x01
     - ``CONTROL``
     - read, write
     - 0
     - [0] ``SOFT_RESET``, [1] ``RUN``, [2] ``MODE`` (0 search, 1 tracking), [3] ``RESTART`` (write 1, reads 0)
   * - 0x02
     - ``CODE``
     - read, write
     - 3
     - [1:0] ``LENGTH``: d = 7 + ``LENGTH``
   * - 0x03
     - ``TAPS``
     - read, write
     - 0x240
     - [9:0]
   * - 0x04
     - ``SEED``
     - read, write
     - 0x001
     - [9:0]
   * - 0x05
     - ``HET_FREQ``
     - read, write
     - 0
     - [31:0] phase step per sample
   * - 0x06
     - ``DC``
     - read, write
     - 0x1A
     - [3:0] ``SHIFT``, [4] ``ENABLE``
   * - 0x07
     - ``LOOP``
     - read, write
     - 0x20401
     - [2:0] ``KP``, [11:8] ``KI``, [19:16] ``KD``
   * - 0x08
     - ``LOCK_THRESHOLD``
     - read, write
     - 0x10000
     - [26:0]
   * - 0x09
     - ``CHANNEL_ENABLE``
     - read, write
     - 0xFF
     - [7:0], one bit a channel
   * - 0x0A
     - ``MAP``
     - read, write
     - 0
     - [5:0] ``SWEEPS``: a map is ``SWEEPS`` + 1 sweeps
   * - 0x0B
     - ``STATUS``
     - read
     - 0
     - [0] ``SOFT_RESET`` in effect, [1] FIFO full, [2] ``MAP_WAITING``, [3] frame being queued, [4] ``MODE_PENDING``, [5] running, [15:8] lock bit of each channel
   * - 0x0C
     - ``IRQ_STATUS``
     - read, write 1 to clear
     - 0
     - [0] ``FRAME_DONE`` (a frame's last record queued), [1] ``RECORD_DROPPED``, [2] ``MAP_WAIT``, [3] ``LOCK_CHANGE`` (the ``lock`` pin changed), [4] ``WRITE_IGNORED``, [5] ``OVERRANGE``
   * - 0x0D
     - ``IRQ_ENABLE``
     - read, write
     - 0
     - [5:0], as ``IRQ_STATUS``. [7] ``ACTIVE_LOW`` (release 1.3 and later, reads 0 before). [6] reads 0.
   * - 0x0E
     - ``OVR_COUNT``
     - read, write clears
     - 0
     - [15:0] samples with ``adc_ovr`` high, saturating
   * - 0x0F
     - ``DROP_COUNT``
     - read, write clears
     - 0
     - [15:0] tracking records dropped, saturating
   * - 0x10
     - ``WAIT_COUNT``
     - read, write clears
     - 0
     - [15:0] periods lost to map waits, saturating
   * - 0x11
     - ``MAP_COUNT``
     - read
     - 0
     - [15:0] maps swapped in for sending since the datapath reset. A completed map discarded while it waits is not counted.
   * - 0x12
     - ``LOCK_HYSTERESIS``
     - read, write
     - 0
     - [26:0], release 1.1 (see Lock hysteresis)
   * - 0x18 + c
     - ``CH_DELAY``
     - read, write
     - 0
     - [23:0] D of channel c
   * - 0x20 + c
     - ``CH_PHASE``
     - read
     - 0
     - [31:0] F of channel c
   * - 0x28 + c
     - ``CH_FREQ``
     - read
     - 0
     - [23:0] R of channel c

``irq`` is high while any bit of ``IRQ_STATUS`` AND ``IRQ_ENABLE`` is set. From release 1.3, ``IRQ_ENABLE.ACTIVE_LOW`` inverts the pin, so that with the bit set ``irq`` is low while an enabled interrupt is pending and high otherwise. Like the enables, the bit is cleared by ``rst_n`` only. ``lock`` is high when ``CONTROL.MODE`` is tracking, at least one channel is enabled and every enabled channel is locked. ``OVR_COUNT``, ``DROP_COUNT``, ``WAIT_COUNT``, ``MAP_COUNT``, ``STATUS`` bits 1 to 5 and 8 to 15 and the channel state are datapath state and are cleared by the soft reset.

The pin's level follows from the bit's reset value. While ``rst_n`` is low, and from its release until the write that sets ``ACTIVE_LOW``, ``irq`` is low, which a board with an active-low interrupt input sees as asserted, so such a board must ignore the pin until its software has set the bit. The soft reset keeps ``ACTIVE_LOW`` and ``IRQ_ENABLE``, and the pin keeps following ``IRQ_STATUS`` during it (``WRITE_IGNORED`` can be set then). In scan shift the flip-flops hold scan data, so ``irq`` toggles and has no meaning until ``rst_n`` has been asserted in functional mode. A write of ``IRQ_ENABLE`` takes effect, for the enables and for ``ACTIVE_LOW`` alike, at the core edge that takes the write, the third rising core edge after the 40th rising ``spi_sclk`` edge of its frame, and the pin changes within the output delay after that edge.

A write to ``CH_DELAY`` sets D, clears F and R of that channel and takes effect at once. A value of 2N x 8192 or more, with N of the code in force when the core takes the write, is replaced by 0. The window follows by the rule of the tracking section.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - FIFO read and write of one address in one cycle
     - Never happens: a record is written to an empty FIFO's output register directly, and the memory is read only at addresses written in earlier cycles.
   * - buffer swap against an unfinished drain
     - The swap waits for the drain, as described under Search.
   * - full FIFO against tracking records and the drain
     - Tracking records are dropped and counted. The drain waits. Both cannot meet in practice, because tracking records are made only in tracking mode and a mode change waits for the frame.
   * - mode change during a map frame
     - The change waits until the frame is queued, and a completed map that waits then is discarded (see Mode changes).
   * - ``sync_in`` mid-period
     - The period is discarded without touching held sums, and the next full period is discarded as well.
   * - ``sync_in`` mid-drain
     - The drain completes its frame. The partial map is discarded, and a completed map is kept.
   * - SPI write against a hardware update of one register
     - For ``CH_DELAY``, a write that the core takes at edge E + 12 + c to E + 14 + c, E being the epoch that ends the measured period, wins over channel c's update, which is lost. D takes the written value, F and R are 0, the update's record carries the written D and F = 0, and the lock bit keeps the update's decision. For ``IRQ_STATUS``, a bit that hardware sets in the cycle of its clearing write stays set. For a counter, a write in the cycle of an increment leaves 1.
   * - ``CODE``, ``TAPS``, ``SEED`` or ``HET_FREQ`` written while running
     - No effect until the next restart.
   * - a channel enabled or disabled while running
     - Applies to the period that starts at epoch E when the core takes the write at edge E + 5 or earlier (see Tracking). A channel enabled again tracks from its held D.
   * - two restart sources in one cycle
     - One restart. A write's request taken at edge s and ``sync_in`` first seen high at edge s are one cycle (see Restart).
