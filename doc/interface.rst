Cordillera-3DNR interface specification
=======================================

The ``nr3d`` block filters a YCbCr 4:2:2 video stream with a 5-row range and
space weighted average, sharpens the luma, and blends the result with the
recursively filtered previous frame. This document gives what is seen at the
ports and registers, fully enough to verify the block from it. The internal
structure is given in the design specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pix_clk``
     - in
     - Pixel clock, 108 MHz (9.26 ns), or 135 MHz (7.407 ns) in the fast grade, release 3.0, and the wide derivative, release 4.0. Clocks the three streams, the filter and the SRAM BIST port.
   * - ``cfg_clk``
     - in
     - Configuration clock, 50 MHz (20 ns), asynchronous to ``pix_clk``. Clocks the register port.
   * - ``pix_rst_n``
     - in
     - Reset of the pixel domain, active low. Asserted asynchronously, released through a synchronizer.
   * - ``cfg_rst_n``
     - in
     - Reset of the configuration domain, active low. Asserted asynchronously, released through a synchronizer.

Each reset must be held low for at least 4 rising edges of its own clock.
The two resets may be applied alone, together, or overlapping in any order.

Ports
-----

All signals are sampled and driven on the rising edge of the clock named.
Every output has a defined value in every cycle. Outputs reset to 0, and the
data outputs (``out_tdata``, ``out_tuser``, ``out_tlast``, ``reg_rdata`` and
``bist_dout``) hold their last value until the next transfer.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Description
   * - ``in_tdata``
     - 16
     - in
     - pix
     - Input pixel. ``[7:0]`` is Y, ``[15:8]`` the chroma sample (Cb at even x, Cr at odd x).
   * - ``in_tvalid``
     - 1
     - in
     - pix
     - Input beat valid.
   * - ``in_tuser``
     - 1
     - in
     - pix
     - Start of frame, set on pixel (0, 0).
   * - ``in_tlast``
     - 1
     - in
     - pix
     - End of line, set on pixel (W-1, y).
   * - ``in_tready``
     - 1
     - out
     - pix
     - The block accepts an input beat. Registered.
   * - ``out_tdata``
     - 16
     - out
     - pix
     - Filtered pixel, same format as ``in_tdata``.
   * - ``out_tvalid``
     - 1
     - out
     - pix
     - Output beat valid. Registered.
   * - ``out_tuser``
     - 1
     - out
     - pix
     - Start of frame, set on output pixel (0, 0).
   * - ``out_tlast``
     - 1
     - out
     - pix
     - End of line, set on output pixel (W-1, y).
   * - ``out_tready``
     - 1
     - in
     - pix
     - The downstream scaler accepts a beat.
   * - ``prev_tdata``
     - 16
     - in
     - pix
     - Previous filtered frame from the frame-store DMA, same format.
   * - ``prev_tvalid``
     - 1
     - in
     - pix
     - Previous-frame beat valid.
   * - ``prev_tuser``
     - 1
     - in
     - pix
     - Start of the previous frame.
   * - ``prev_tlast``
     - 1
     - in
     - pix
     - End of a previous-frame line.
   * - ``prev_tready``
     - 1
     - out
     - pix
     - The block accepts a previous-frame beat. Registered.
   * - ``reg_req``
     - 1
     - in
     - cfg
     - Register access request.
   * - ``reg_wr``
     - 1
     - in
     - cfg
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - 8
     - in
     - cfg
     - Byte address of the register.
   * - ``reg_wdata``
     - 32
     - in
     - cfg
     - Write data.
   * - ``reg_ack``
     - 1
     - out
     - cfg
     - Access complete. Registered.
   * - ``reg_rdata``
     - 32
     - out
     - cfg
     - Read data, valid while ``reg_ack`` is high after a read, held until the next read completes.
   * - ``bist_en``
     - 1
     - in
     - pix
     - SRAM BIST request from the chip's memory test controller.
   * - ``bist_men``
     - 6
     - in
     - pix
     - BIST memory enable, one bit per SRAM.
   * - ``bist_wen``, ``bist_ren``
     - 1, 1
     - in
     - pix
     - BIST write and read enables, common to the SRAMs enabled by ``bist_men``.
   * - ``bist_addr``
     - 10
     - in
     - pix
     - BIST word address.
   * - ``bist_din``, ``bist_bm``
     - 32, 32 (64, 64 in release 4.0)
     - in
     - pix
     - BIST write data and bit mask.
   * - ``bist_rsel``
     - 3
     - in
     - pix
     - Which SRAM's read data appears on ``bist_dout`` (0 to 5).
   * - ``bist_dout``
     - 32 (64 in release 4.0)
     - out
     - pix
     - BIST read data. Registered.
   * - ``bist_ready``
     - 1
     - out
     - pix
     - The SRAMs are handed to the BIST port. Registered.
   * - ``scan_en``
     - 1
     - in
     - both
     - Scan shift enable. 0 in functional operation.
   * - ``test_mode``
     - 1
     - in
     - both
     - Test mode, bypasses the reset synchronizers. 0 in functional operation.
   * - ``scan_in``
     - 8
     - in
     - both
     - Scan chain inputs. Chains 0 to 6 are on ``pix_clk``, chain 7 on ``cfg_clk``.
   * - ``scan_out``
     - 8
     - out
     - both
     - Scan chain outputs.

Pixel streams
-------------

Frame format
~~~~~~~~~~~~

A frame is H lines of W pixels in raster order, where W and H come from the
FRAME_SIZE register. W is even, from 8 to 2,048 (to 4,094 in release 4.0),
and H is from 4 to 2,048.
Pixel (x, y) is beat y * W + x of the frame. TUSER is 1 on pixel (0, 0) only,
and TLAST is 1 on every pixel (W-1, y) and nowhere else. The chroma sample of
an even x is Cb, of an odd x Cr, and pixels 2p and 2p+1 form pair p, which
shares its Cb and Cr.

All three streams use AXI4-Stream transfer rules: a beat moves at a rising
edge where TVALID and TREADY are both 1. A source may hold TVALID low for any
number of cycles between beats, and the block may hold TREADY low.

Input stream
~~~~~~~~~~~~

The block counts the position of every input beat itself. A beat starts a
frame if it carries TUSER and the block is idle. It then compares TUSER and
TLAST of every later beat with its count. A mismatch is any of the following:

- TLAST is 1 at a pixel other than (W-1, y), or 0 at (W-1, y);
- TUSER is 1 at a pixel other than (0, 0).

After a mismatch in line r (the line of the beat that mismatched), the frame
is closed early. Its output has r lines (lines 0 to r-1, none if r = 0), with
exact framing. Output lines 0 to r-3 carry exactly the values that the
complete frame would have had. The beat that mismatched and every later input
beat are accepted and discarded until the block is idle again and a beat with
TUSER arrives. A beat with TUSER that arrives while the damaged frame is being
closed is discarded too. STATUS.STREAM_ERR is set. With ``out_tready`` held at
1 and the previous-frame stream (when it is read) offered in every cycle, the
close ends within 2W + L + 24 cycles of the edge that accepts the mismatching
beat.

Output lines r-2 and r-1 are filtered as the bottom of the frame, from the
beats that the block accepted. Let m be the column of the beat that
mismatched, so that the block accepted beats r * W to r * W + m of the frame
in line r, counted from its TUSER beat:

- For line r-2, row r of the window is line r as received. Its pixels 0 to m
  are those accepted beats, the one that mismatched included, and its pixels
  m+1 to W-1 are those of line r-1. A pair that m splits takes its Cb from the
  accepted beat and its Cr from line r-1.
- Line r-1 is the last line of a frame of r lines: rows r and r+1 of its
  window are line r-1, and line r plays no part.

Rows above line 0 and columns outside the frame are replicated as in every
window. These values hold for a frame that is output without blending. When
the frame is blended, lines r-2 and r-1 are unspecified, because the block
stops reading the previous frame at the mismatch.

Out of reset the block discards input beats in the same way until a beat with
TUSER arrives while it is idle.

When the last pixel (W-1, H-1) of a frame has been accepted, the block
finishes the frame's output (the flush) and drains its pipeline. During the
flush and the drain ``in_tready`` is 0. The next frame's first beat is then
accepted. The flush takes 2W + L slot cycles and the drain at most 24 cycles,
where L is the window lag (2 at the built width of 3 columns, as at 5).

A beat without TUSER that arrives while the block is idle is discarded.
Discarded beats never set STREAM_ERR, only the mismatch itself does.

``in_tready`` is also 0 while ``pix_rst_n`` is asserted, until the pixel side
holds a parameter set after a reset, while a parameter set is being copied,
and while the SRAMs are handed to BIST. Within a frame, with ``out_tready``
held at 1 and the previous-frame stream (when it is read) offered in every
cycle, ``in_tready`` is 1 in every cycle, apart from the exception of earlier
releases in section "Previous-frame stream".

Previous-frame stream
~~~~~~~~~~~~~~~~~~~~~

With CTRL.TEMPORAL_EN at 0 the previous-frame stream is not read and
``prev_tready`` stays 0.

With CTRL.TEMPORAL_EN at 1 each frame reads one previous frame of the same W
and H. Previous-frame line y is read during input line y + 1, one beat with
each input beat. Line H-1 is read during the flush. The first previous-frame
beat of a frame must carry TUSER. If it does not, the frame is not aligned:
it is output without temporal blending, STATUS.PREV_ERR is set, and
previous-frame beats are accepted and discarded, one a cycle, until a beat
with TUSER is waiting, which is kept for the next frame.

A frame that starts while previous-frame beats are discarded takes the beat
with TUSER as its first if that beat is waiting before the discard drops
another beat. Otherwise the frame is not aligned, as above, at the next beat
dropped, and the discard goes on. In releases 1.0 to 2.2, and in 3.0 and 4.0
before their port mends, such a frame instead holds its first slot that
reads the previous frame, and with it ``in_tready``, until the discard
reaches a beat with TUSER.

A later previous-frame beat whose TUSER or TLAST does not match the count is a
previous-frame mismatch. STATUS.PREV_ERR is set, the values of the output
beats that the block presents after it accepts the mismatching beat are
unspecified (the framing stays exact), and the next frame checks its alignment
afresh as above. Whether the rest of the damaged previous frame is read, and
whether a misplaced beat with TUSER is kept for the next frame, is not
specified, so the next frame may be output without blending.

When an input frame is closed early, the previous-frame beats that it did not
read stay in the stream, so the next frame normally finds it not aligned.

Output stream
~~~~~~~~~~~~~

Each frame gives W x H output beats in raster order. TUSER and TLAST are set
from the block's own count, as for the input. The block never drops or
repeats an output beat, and holds ``out_tvalid`` and ``out_tdata`` while
``out_tready`` is 0.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

Within a frame the block moves one pixel per cycle in and out, with or
without line blanking, as long as the inputs are offered every cycle and
``out_tready`` is 1. Between frames ``in_tready`` is 0 for the flush and the
drain, about 2W + L + 24 cycles. Frames offered back to back with no gap
therefore run at about W*H / (W*H + 2W + L + 24) pixels per cycle (about 0.967
for three 128 x 64 frames). The sensor's vertical blanking of 42 lines covers the
flush.

The latency of output pixel (x, y) is counted from the cycle in which the
input beat that completes its window is accepted to the first cycle in which
the output beat is valid, with ``out_tready`` held at 1. For lines 0 to H-3
the completing beat is pixel (min(x+L, W-1), y+2), and the latency is at most
24 cycles, with or without line blanking. Lines H-2 and H-1 are completed by
the last input line, so their pixels leave later. With the last input line
offered in every cycle, they leave at most W + 24 cycles after their
completing beat (min(x+L, W-1), H-1) for line H-2 and at most 2W + 24 cycles
for line H-1. A DMA prefetch FIFO sized for the previous frame must
allow for these figures.

Filter arithmetic
-----------------

All values are unsigned integers unless stated. ``floor`` rounds toward minus
infinity. The window is 5 rows by WIDTH columns, with WIDTH the synthesis
parameter ``WINDOW_WIDTH`` (3, 5 or 7) and h = (WIDTH - 1) / 2. The window
lag L is h rounded up to an even number: 2 at widths 3 and 5, 4 at width 7.

Border replication
~~~~~~~~~~~~~~~~~~

A pixel outside the frame takes the values of the nearest pixel in the
frame: pixel (x, y) stands for (clamp(x, 0, W-1), clamp(y, 0, H-1)). This
holds in every window, current and previous frame. No pixel of an earlier
frame of the same stream is ever used.

For any pixel p = (x, y), Y(p) is its luma, Cb(p) the chroma sample of pixel
(x with bit 0 cleared, y), and Cr(p) that of pixel (x with bit 0 set, y),
both taken after replication of p itself.

Range and space weights
~~~~~~~~~~~~~~~~~~~~~~~

For the output pixel c = (x, y) and each neighbor n = (x+dx, y+dy) with
dy from -2 to 2 and dx from -h to h:

- Cc is the chroma sample of c itself (Cb if x is even, Cr if x is odd).
- Cn is Cb(n) if x is even and Cr(n) if x is odd, so that Cn is always the
  component that the center carries.
- The distance is d = abs(Y(n) - Y(c)) + abs(Cn - Cc), from 0 to 510.
- The range weight is wr = 15 if d <= LO, otherwise
  max(0, 15 - ((d - LO) >> SHIFT)).
- The spatial weight ws is WS[k] of the radius class k of dx^2 + dy^2, with
  classes 0 to 8 for the values 0, 1, 2, 4, 5, 8, 9, 10 and 13.
- The weight is w = wr * ws, from 0 to 225.

The center uses the same rule with d = 0, so its weight is 15 * WS[0].

Weighted sum and division
~~~~~~~~~~~~~~~~~~~~~~~~~

Over the whole window, center included:

- N_Y = sum of w * Y(n), N_C = sum of w * Cn, S = sum of w.
- If S = 0, Yf = Y(c) and Cf = Cc.
- Otherwise Yf = floor((2 * N_Y + S) / (2 * S)) and
  Cf = floor((2 * N_C + S) / (2 * S)). This is N / S rounded to the nearest
  integer, halves rounded up. The result is at most 255.

Sharpening
~~~~~~~~~~

On luma only, from the unfiltered window:

- hp = 8 * Y(c) minus the sum of Y over the eight pixels at dx and dy from -1
  to 1 other than the center, from -2040 to 2040 (signed).
- The cored value is c = 0 if abs(hp) <= CORE, otherwise
  sign(hp) * (abs(hp) - CORE). A value with abs(hp) equal to CORE gives 0.
- The sharpening term is s = floor((c * GAIN + 8) / 16), with GAIN as an
  unsigned 4.4 fixed-point number (GAIN = 16 is a gain of 1). Negative
  products round toward minus infinity after the 8 is added, so c = -24,
  GAIN = 9 gives floor(-208 / 16) = -13.
- Ys = clamp(Yf + s, 0, 255).

The chroma is not sharpened.

Motion and temporal blend
~~~~~~~~~~~~~~~~~~~~~~~~~

P(p) is the luma and PC(p) the own chroma sample of pixel p in the previous
frame, after replication.

- SAD = sum over dx and dy from -1 to 1 of abs(Y(x+dx, y+dy) - P(x+dx, y+dy)),
  from 0 to 2295, from the unfiltered current window.
- k = K0 if SAD < T1, else K1 if SAD < T2, else K2 if SAD < T3, else K3.
  The conditions are taken in this order, so the thresholds need not be
  ordered.
- Yout = P(c) + floor((k * (Ys - P(c)) + 8) / 16) and
  Cout = PC(c) + floor((k * (Cf - PC(c)) + 8) / 16). Both lie between the
  previous and the current value, so they need no clamp.

When CTRL.TEMPORAL_EN is 0, or the frame is not aligned, Yout = Ys and
Cout = Cf. The output beat is ``{Cout, Yout}``, unless the frame is bypassed.

Bypass
~~~~~~

From release 1.1, CTRL.BYPASS (bit 1 of CTRL, reset 0) is committed with the
other registers and takes effect per frame, like any parameter: every frame
uses the BYPASS value of its committed set, and a write to CTRL changes
nothing on the pixel side until a commit.

In a frame whose committed set has BYPASS at 1, the output beat of pixel
(x, y) is the input beat of pixel (x, y): ``out_tdata`` equals the
``in_tdata`` that the block accepted for that pixel, luma in bits 7:0 and the
pixel's own chroma sample (Cb for an even x, Cr for an odd x) in bits 15:8.
None of the filter arithmetic above applies to its values. Everything else is
as without bypass:

- the framing, TUSER and TLAST, the number of output beats, the latency
  bounds, the throughput, ``in_tready`` and the back-pressure behaviour, and
  the flush and the drain between frames;
- the previous-frame stream follows CTRL.TEMPORAL_EN of the same committed
  set: it is read, its alignment is checked and STATUS.PREV_ERR is set
  exactly as without bypass, and only the blend result is not used. A
  previous-frame mismatch in a bypassed frame leaves its output values as
  received, since no previous-frame value is used;
- a damaged frame closed early after a mismatch in line r outputs lines 0 to
  r-1, with the framing given under "Input stream", and each of those lines
  carries its input beats as received. The input beats of line r and later
  are never output.

With BYPASS at 0 the output is exactly as in release 1.0. Bypass holds for
the frame sizes that "Frame format" allows (an even W).

Bypass ends only when the pixel side takes a set with BYPASS at 0, as for
any parameter. A configuration reset alone does not end it: the pixel side
keeps its set while CTRL reads 0. A pixel reset alone does not end it either,
since the pixel side then takes the committed set again, unless a
configuration reset has returned the bank to the reset values with no
commit since. Release 1.0 ignored writes to CTRL bit 1, so software written
for it must write that bit as 0.

Register port
-------------

Protocol
~~~~~~~~

The master raises ``reg_req`` with ``reg_wr``, ``reg_addr`` and ``reg_wdata``
and holds them until it sees ``reg_ack`` at 1 on a rising edge. That edge
completes the access. The block samples the request at every rising edge at
which ``reg_ack`` is 0. When it finds ``reg_req`` at 1 it performs the access
at that edge and drives ``reg_ack`` to 1 for the following cycle only, so an
access takes two cycles and ``reg_ack`` is never 1 in two cycles in a row.
For a read, ``reg_rdata`` carries the data while ``reg_ack`` is 1 and holds it
until the next read. The master may start the next access in the cycle after
the acknowledge. While ``cfg_rst_n`` is asserted, ``reg_ack`` is 0 and
requests are ignored.

An address that no register decodes reads 0 and ignores writes. Bits that no
field uses read 0. Only bits 7:2 of the address are decoded together with
bits 1:0 at 0; an address with bits 1:0 set decodes no register.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x00
     - CTRL
     - [0] TEMPORAL_EN, [1] BYPASS
     - RW, RW
     - 0, 0
     - Temporal blending on. Bypass on (from release 1.1): the frame's
       output beats are its input beats, see "Bypass".
   * - 0x04
     - FRAME_SIZE
     - [11:0] WIDTH, [27:16] HEIGHT
     - RW
     - 1280, 1024
     - Frame width W (even, 8 to 2,048, or to 4,094 in release 4.0) and height H (4 to 2,048).
   * - 0x08
     - RANGE
     - [8:0] LO, [18:16] SHIFT
     - RW
     - 16, 2
     - Range weight threshold and slope.
   * - 0x0C
     - SPATIAL0
     - [4k+3:4k] WS[k], k = 0 to 7
     - RW
     - 15, 12, 10, 7, 5, 3, 2, 1
     - Spatial weights of radius classes 0 to 7.
   * - 0x10
     - SPATIAL1
     - [3:0] WS[8]
     - RW
     - 1
     - Spatial weight of radius class 8.
   * - 0x14
     - SHARPEN
     - [10:0] CORE, [23:16] GAIN
     - RW
     - 8, 0x08
     - Coring threshold and 4.4 gain.
   * - 0x18
     - MOTION0
     - [11:0] T1, [27:16] T2
     - RW
     - 64, 192
     - SAD thresholds.
   * - 0x1C
     - MOTION1
     - [11:0] T3, [19:16] K0, [23:20] K1, [27:24] K2, [31:28] K3
     - RW
     - 512, 4, 8, 12, 15
     - Third threshold and the blend factors.
   * - 0x20
     - COMMIT
     - [0] COMMIT
     - W
     - 0
     - Writing 1 commits the registers at 0x00 to 0x1C. Reads 0.
   * - 0x24
     - STATUS
     - [0] STREAM_ERR, [1] PREV_ERR, [2] COMMIT_PENDING
     - W1C, W1C, RO
     - 0
     - Sticky error flags (write 1 to clear) and the commit state.
   * - 0x28
     - ID
     - [3:0] MINOR, [7:4] MAJOR, [11:8] WINDOW, [31:16] PART
     - RO
     - 2, 2, 3, 0x3D4E (release 2.2); 0, 3, 3, 0x3D4E (release 3.0); 0, 4, 3, 0x3D4E (release 4.0)
     - Identification (from release 2.2), see below.

The radius classes 6 to 8 are used only at a window width of 7.

ID exists from release 2.2 and is constant. PART is 0x3D4E for this block,
MAJOR and MINOR give the release (2 and 2 in release 2.2, 3 and 0 in release
3.0, 4 and 0 in release 4.0), and WINDOW is the window width that the block
was built with, so ID reads 0x3D4E0322 in release 2.2, 0x3D4E0330 in release
3.0 and 0x3D4E0340 in release 4.0, each at the built width of 3. It is read with the same protocol and timing as every other register, also
in the first cycle after a configuration reset, and a write to it is
acknowledged and changes nothing. Addresses 0x29 to 0x2B and 0x2C still
decode no register. Earlier releases read 0 at 0x28.

Commit and parameter timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writes to the registers at 0x00 to 0x1C change only the register file. A
write of 1 to COMMIT copies all of them into the commit bank and requests a
transfer to the pixel side, and STATUS.COMMIT_PENDING is 1 from the
acknowledge of that write until the pixel side has taken the copy. The pixel
side takes it only while it is idle between frames, with the previous frame's
output complete, and every frame that starts after that uses the new set. It
takes it at the first such point after the request reaches it, and no frame
starts while a request waits, apart from one that starts in the cycle in
which the request arrives. With the pixel side idle, COMMIT_PENDING falls
within 20 ``cfg_clk`` cycles of the acknowledge of the COMMIT write, and
within 40 when a second commit was remembered.
Every frame therefore uses exactly one committed set. A frame starts when its
TUSER beat has been accepted and the pixel side is free to begin it, which
can be some cycles after the beat is accepted (for example when BIST or a
parameter copy holds it back). A frame whose TUSER beat is accepted while
COMMIT_PENDING is 1 may therefore use either the old or the new set.

- A register write during a pending commit changes the register file only.
  It reaches the pixel side with the next load of the bank.
- A commit during a pending commit is acknowledged at once and remembered.
  When the pending transfer's handshake is complete, the bank is loaded again
  from the registers as they are at that moment, so it also carries writes
  made after the second commit, and transferred. COMMIT_PENDING stays 1
  until the handshake of the last transfer is complete. Several such commits
  count as one.
- Reading the registers returns the register file, not the set in use.
  CTRL reads back TEMPORAL_EN in bit 0 and BYPASS in bit 1.

Status flags
~~~~~~~~~~~~

STREAM_ERR and PREV_ERR are set within 12 ``cfg_clk`` cycles of the edge that
accepts the beat that causes them, one edge later for each edge at which
``out_tready`` is 0 or the beat's slot waits for an older input beat or for
its previous-frame beat. For a frame not aligned during a discard, the edge is
the one that drops the beat. The flags stay set until written with 1. A write
of 1 in the same cycle as a new event leaves the flag set.

A pixel reset ends the frame and clears the pixel side's copy of the flags,
so an event that the reset overtakes need not be reported. For STREAM_ERR,
number the ``pix_clk`` edges from the one that accepts the mismatching input
beat, which is edge 0, with the input skid otherwise empty, ``out_tready``
at 1 from that beat on and, in a frame that reads the previous frame, its
beat for the same slot waiting. The mismatch is reported if ``pix_rst_n``
stays 1 up to and including edge N, and may be lost if the reset is asserted
before edge N. N is 7 at 108 MHz (releases 1.0 to 2.2) and 8 at 135 MHz
(releases 3.0 and 4.0): two edges in the pixel domain and two ``cfg_clk`` periods to
sample the flag, 2 + ceil(2 x 20 ns / period). Each edge after the beat at
which ``out_tready`` is 0, or the slot waits for an older input beat or for
its previous-frame beat, adds one to N.

Resets
------

A reset of the pixel domain alone (``pix_rst_n``):

- ends the frame in progress at once. ``out_tvalid``, ``in_tready``,
  ``prev_tready`` and ``bist_ready`` are 0 while the reset is asserted;
- leaves the register file, the commit bank and the status flags unchanged;
- after release, the pixel side asks for a copy of the last committed set
  (the reset values if none was committed since the last configuration
  reset) and accepts no input until it holds it. It then discards input until
  a beat with TUSER, as after any mismatch. Previous-frame beats are
  discarded until one with TUSER is waiting.

A reset of the configuration domain alone (``cfg_rst_n``):

- returns every register to its reset value and clears the status flags;
  ``reg_ack`` is 0 while it is asserted;
- leaves the pixel side running with the set it holds. The commit bank is not
  reset while a transfer to the pixel side may read it. Once that transfer is
  over, the bank is loaded with the reset values, and a request from the
  pixel side is answered only after that;
- a commit that was pending when the reset was asserted takes effect in full
  or not at all.

After both resets (power-up) the pixel side starts with the reset values, with
temporal blending and bypass off.

The first access on each port after its reset ends is served normally: a
register access requested in the first ``cfg_clk`` cycle after the
synchronized release, and an input beat in the first cycle that ``in_tready``
is 1.

Release timing
~~~~~~~~~~~~~~

The edges of a reset's own clock are counted from its release: edge n is the
n-th rising edge at which the reset input is 1. The synchronizer holds the
logic in reset over edges 1 and 2, so the logic behind it acts first at edge
3. The table gives the edge at which each output that can move first after a
reset takes its new value, when nothing else is waiting: no commit pending or
in transfer, and the other reset released long before unless the row names
both. An output that rises at edge n is 1 in the cycle after edge n.

.. list-table::
   :header-rows: 1

   * - Reset released
     - Output
     - Condition
     - Rises at
   * - ``pix_rst_n``
     - ``bist_ready``
     - ``bist_en`` at 1 from the reset up to edge 4
     - ``pix_clk`` edge 4
   * - ``pix_rst_n``
     - ``in_tready``
     - ``bist_en`` at 0
     - ``pix_clk`` edge p + 3, where p is the first ``pix_clk`` edge after
       ``cfg_clk`` edge c + 3, and c is the first ``cfg_clk`` edge after
       ``pix_clk`` edge 5
   * - ``pix_rst_n``
     - ``prev_tready``
     - As for ``in_tready``, with TEMPORAL_EN at 1 in the committed set
     - The same edge as ``in_tready``. With TEMPORAL_EN at 0 it stays 0.
   * - ``cfg_rst_n``
     - ``reg_ack``, and ``reg_rdata`` for a read
     - ``reg_req`` at 1 at edge 3
     - ``cfg_clk`` edge 3
   * - Both, ``cfg_rst_n`` last
     - ``in_tready``
     - ``pix_clk`` edge 5 before ``cfg_clk`` edge 2, ``bist_en`` at 0
     - ``pix_clk`` edge p + 3, where p is the first ``pix_clk`` edge after
       ``cfg_clk`` edge 7

No pixel-clock output rises before ``pix_clk`` edge 4, and none earlier than
its row gives. A request held at edges 1 and 2 of a configuration reset waits
for edge 3. After a configuration reset alone, the pixel side keeps its set,
so no pixel-clock output moves, and STATUS reads 0 until a new error is
reported. The other outputs move only with a transfer: ``out_tvalid`` after an
input frame, ``bist_dout`` after a BIST read and ``reg_rdata`` after a read.

Where a row names edges of both clocks, the signal crosses between them, and
each crossing may take one edge of its receiving clock more than the row
gives. ``in_tready`` may then rise up to one ``pix_clk`` edge later for each
crossing: after a pixel reset, at edge p' + 3 at the latest, where p' is the
second ``pix_clk`` edge after ``cfg_clk`` edge c' + 3 and c' the second
``cfg_clk`` edge after ``pix_clk`` edge 5. At the nominal clocks p + 3 falls
between ``pix_clk`` edges 15 and 17 and p' + 3 at edge 20 at the latest.
After power-up the latest edge is the second ``pix_clk`` edge after
``cfg_clk`` edge 7, plus 3.

SRAM BIST
---------

The chip's memory test controller reaches the six SRAMs through the ``bist_``
ports. SRAM 0 to 3 are the current-frame line buffers, SRAM 4 and 5 the
previous-frame line buffers.

1. The controller raises ``bist_en`` and holds it for the whole test.
2. The block hands the SRAMs over when it is idle between frames, with the
   pipeline drained. A frame in progress is finished first, and no new frame
   starts while ``bist_en`` is 1. A frame whose TUSER beat is accepted at
   the first edge that samples ``bist_en`` at 1 still starts, and the
   handover waits for it. A commit made during the test is taken during it,
   and the first frame after the test uses the new set. Functional SRAM accesses stop at least one
   cycle before the SRAMs switch to BIST, and BIST accesses start at least
   one cycle after it, as the SRAM datasheet requires.
3. ``bist_ready`` then rises within 8 ``pix_clk`` cycles of the latest of
   ``bist_en``, the acceptance of the last output beat of the frame in
   progress, and the end of the close of a frame that a stream mismatch
   damaged (section "Input stream"). A BIST access is taken at every rising
   edge at which ``bist_en`` and ``bist_ready`` are both 1 and ``bist_wen`` or
   ``bist_ren`` is 1, in releases 3.0 and 4.0 only if no access was taken at the edge
   before: there an access presented at two edges in a row is taken at the
   first only, so the controller presents one access every other cycle, or
   holds each for two cycles. It goes to each SRAM whose ``bist_men`` bit is 1, at
   ``bist_addr``, with ``bist_din`` and the bit mask ``bist_bm`` (a data bit
   is written where its mask bit is 1). A write with ``bist_ren`` also 1 is a
   write-through.
4. The data of a read taken at edge t from the SRAM that ``bist_rsel`` selects
   at edge t appears on ``bist_dout`` after edge t + 3 (releases 3.0 and 4.0:
   after edge t + 4) and holds until the next read's data. A read with every
   ``bist_men`` bit at 0 also loads ``bist_dout``, except in releases 1.0 to
   2.2, and 3.0 and 4.0 before their port mends, where it leaves ``bist_dout``
   unchanged. A read with ``bist_rsel`` naming an SRAM whose ``bist_men`` bit
   is 0 gives unspecified data. A write taken at edge t is seen by a read
   taken at edge t + 2 or later. A pixel reset asserted in the cycle after a
   BIST write is taken may lose that write.
5. When ``bist_en`` falls, ``bist_ready`` falls after the next edge and no
   further access is taken. The SRAMs return to the filter two cycles later.
   The next frame uses no row stored before or during the test.

A write-through returns the word as stored, the old value in bits whose mask
bit is 0. ``bist_rsel`` values 6 and 7 give 0.

Each SRAM holds one row of pixels. Up to release 3.0 a word is 32 bits and
holds two pixels, and ``bist_addr`` a names pixels 2a and 2a + 1, pixel 2a in
bits 15:0 and 2a + 1 in bits 31:16. In release 4.0 a word is 64 bits and holds
four: bit 16j + i of word a is bit i of pixel 4a + j, and the 1,024 words hold
a line of up to 4,096 pixels. ``bist_addr`` stays 10 bits, and the SRAM
numbering of ``bist_men`` and ``bist_rsel`` is unchanged.

Scan and test
-------------

Every register is on one of eight scan chains: chains 0 to 6 on ``pix_clk``,
chain 7 on ``cfg_clk``. With ``scan_en`` at 1 the chains shift from
``scan_in[i]`` to ``scan_out[i]``, one bit per rising edge, and every clock
gate is open. With ``scan_en`` at 0 every scan output reads 0. ``test_mode`` at 1 makes both reset synchronizers pass their
reset input straight through. In functional operation both are 0. The chain
lengths and order are given in the layout's scan report.
