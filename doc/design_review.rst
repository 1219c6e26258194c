Cordillera-3DNR design review
=============================

Before design work the plan was checked against the requirements alone.
Concrete cases were worked through it, its budgets were recomputed, and only
faults that could be shown were listed, each with its failing case. The plan
was then fixed, and the design specification carries every fix. A second round, on the plan and the interface
specification, added R2-1 to R2-5. The plan of ECO 1 (CTRL.BYPASS, release
1.1) was reviewed once against the requirements, the interface
specification and the ECO's plan, which added ECO1-1 to ECO1-9 at the end of
the table. The review ran while the first trial of the ECO stage was being
written, so it saw that stage's first form too. Its findings went into the
stage, the bench and the specifications before the whole sign-off runs of
the ECO.

The plan of the compact derivative (release 2.0, design specification
section "Compact derivative (release 2.0)") was reviewed once against the
requirements and both specifications, which added CD-1 to CD-7. The first
layout of the derivative had already been built and judged when the review
ran, and the plan was written with its figures, so the review saw both. Its
findings corrected the plan's text. None of them changed the floorplan.
The review also worked the SRAM cascade's hold at the shorter distance
(321 um between facing pin edges), the pin counts against the free edges
and the supply feed's three pairs, and found no fault there. Sign-off's hold
slack at the fast corner, the floorplan check and sign-off's ir cover them
on the derivative.

The plan of the low-power derivative (release 2.1, design specification
section "Low-power derivative (release 2.1)") was reviewed once against the
requirements, both specifications and the patched RTL, which added LP-1 to
LP-9. The RTL and a first trial layout existed when the review ran, and the
review compared the copy's ports cycle by cycle with release 2.0's over
about 3,300 scenarios (frame starts, pixel resets at every offset of two
short frames, heights 4 to 11, errors in every row and column, BIST at 90
offsets, bypass, random stalls on all three streams) and found no
difference. Its findings corrected the power budget and the plan's text,
strengthened the write check and changed the spare cells' ties. The rotation
at frame start and after a reset, odd heights, the flush, BIST, bypass, the
read mask against the window's selects, the new enables against the read
path, the write data's hold and the latency showed no fault.

The plan of the identification register (release 2.2, design specification
section "Identification register (release 2.2)") was reviewed against the
requirements, both specifications and the plan, which added ECO2-1 to ECO2-4.
The ECO stage had already run once as a trial when the review began, so the
review did not strictly come before the database was first edited, and it
read the trial's netlist, DEF and reports. It evaluated the gate-level decode
and the 32 D inputs of the read data register over all 256 addresses and
64 random register states for each of 5 seeds, simulated the release 2.1
and 2.2 netlists side by side (a read held across a configuration reset's
release, writes to 0x28, every address read), and compared the two DEFs. The
decode, the gate forms, the forcing inputs, the tie-net loads (at most 5),
timing at both corners in both modes, the scan and clock pins, the layers
changed and the frozen table showed no fault.

The plan of the fast grade (release 3.0, design specification section "Fast
grade (release 3.0)") was reviewed against the requirements, both
specifications, the trial's figures and release 2.2's RTL, before the grade's
RTL change was written, which added FG-1 to FG-5. A cycle model of the
swapped schedule (odd-slot reads two pairs ahead with the wrap at W/2, the
write one edge after the odd slot, pin register loads in odd slots, random
stall edges between slots) ran widths 8 to 16 and heights 4 to 9 with the
previous-frame SRAMs one row behind. In every slot each pin register that the
window selects held the right row's pair, every old pair was read before its
row was overwritten, and every load came two or more edges after its read
with no second read between. Width 4 fails (pair 0 is read in slot 1 before
it is written), which the minimum width of 8 excludes. A write edge never
falls on a read, since two odd slots never take consecutive edges, and
``column_x`` is even there, so A_REN is 0. The SRAM model keeps A_DOUT on a
plain write and updates it by a nonblocking assignment, so a load that shares
its edge with the next read takes the earlier data in simulation too. The
last read of a frame is completed by the next frame's first odd slot, where
row 0 selects no SRAM, or dropped at BIST entry. After BIST the first
functional access comes two edges after A_BIST_EN falls. Turn rotation,
first and flush rows, a mismatch in any odd or even slot including the wrap
slots, heights not a multiple of 4, bypass and pixel reset showed no fault.
The recomputed figures hold: 6.31 ns of read margin, hold at the launch edge
against a fast-corner clock to A_DOUT of 2.63 ns, the enable tree with 1.73 ns
left into A_MEN (0.97 ns of setup, SRAM clock 0.14 ns early), the port budgets
(2.59 ns inside for ``prev_*``), BIST at t + 1, t + 3 and t + 4 with the
datasheet's idle cycles at entry and exit, STREAM_ERR's 2 + ceil(40 / 9.26) = 7
and 2 + ceil(40 / 7.407) = 8 with the two pixel edges of ``stream_ctrl`` and
``status_sync``, the power sums (65.75 mW, about 68 mW against 72.33 mW) and
the outline against the frozen die area. The utilization after repair (7 to 10
points over 54.1%, where release 1.0 gained 1.7) could not be checked before
a layout.

The plan of the wide derivative (release 4.0, design specification section
"Wide derivative (release 4.0)") was reviewed once before its RTL was
written, against the requirements, both specifications, release 3.0's
records and the kit's SRAM views, which added WD-1 to WD-10. The review
reproduced release 3.0's 86,528 SRAM accesses and sign-off's SRAM model for
it (12.78 mW against the plan's 12.75), and recomputed the memory
comparison. It worked the read and load schedule of organization (a) cycle
by cycle at widths 8, 10, 2,050 and 4,094, with back-to-back lines, a stall
at each slot of a word, and the first, last and flush rows, and found every
load two or more edges after its read and no read between a read and its
load. It found the word addresses, the turn SRAM's read before overwrite,
BIST as the controller sees it, the multicycle hold, the pin count (372,
312 on the north edge), the area fit and the exclusion of (c) sound. Clock
tree depth, IR drop and scan chain lengths on the larger die were not
checked, having no figure to start from.

The last column names the run that covers each case. Bench runs are given by
the name the testbench calls them (``test=...``). The runs named in rows CD-1
to CD-7 passed in the release 2.0 run at commit ``590edd5`` (run record
"Release 2.0"), except ``make compact-congestion`` and ``make
compact-stage-paths``, which ran on the same layout before it (run record
"Compact derivative: release 1.1 in a smaller outline"). Those in rows ECO1-1
to ECO1-9 in the release 1.1 run at commit ``d7498ea`` (run record "Release
1.1"). Every run named in the rows before them passed in the release 1.0 run
at commit ``5a7c02e`` (run record "Release 1.0"), on the layout first built at
commit ``d7db1ee``. The runs named in rows FG-1 to FG-5 passed in the release 3.0 run at
commit ``49b8d50`` (run record "Release 3.0"). Those in rows WD-1 to WD-10 passed
in the partial sign-off run of every check but drc at ``887c25a`` on the layout of
``051d98f`` (run record "Wide derivative (release 4.0)"), with the trial's unit paths,
``make wide-checks`` and ``wide/memory_plan.py``. Results stand in the release notes' tables of targets and in runs/.

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 30 16

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - DR-1. The position count never resynchronized
     - ``pix_rst_n`` pulsed alone at pixel (600, 500), or one pixel dropped
       upstream. The count restarts at the wrong pixel and every later frame
       is offset. The flush falls in active video, and the misaligned output
       comes back as the next previous frame.
     - Serious
     - Counting starts at a beat with TUSER. After reset or a TUSER or TLAST
       mismatch, beats are discarded until the next TUSER. The
       previous-frame stream resynchronizes on its own TUSER, and a frame
       without an aligned previous frame is output unblended and flagged.
     - test=resets (pixel reset mid-frame), test=errors (dropped pixel,
       TLAST early and late, TUSER early and missing, misaligned previous
       frame). The frame after each is bit-exact.
   * - DR-2. The back end waited for input
     - Every stage moved only on input slots. With VESA line blanking
       (408 cycles) the last 17 pixels of each line left 424 to 426 cycles
       after their completing pixel. At the end of a frame the last pixels
       stayed in the pipeline while the next frame waited for it to empty,
       which is a deadlock.
     - Serious
     - The back end moves on its valid bits whenever the output skid has
       room (``advance_back``). The right-border slots run without input when
       the next line is not waiting.
     - test=blanking (every pixel of rows 0 to H-3 within 24 cycles),
       test=single (a frame with nothing after it comes out whole)
   * - DR-3. The line-buffer cascade wrote the previous pair
     - SRAM k wrote address p at edge 2p+1 from the pin register of SRAM
       k-1, which still holds pair p-1 at that edge, since pair p lands
       7.45 ns after edge 2p. Every stored row shifted by one pair a step.
     - Serious
     - Slot 2p+1 writes pair p-1 at address p-1. The last pair of a line goes
       in the next line's first write slot or in the flush, and a frame's
       first slot writes nothing. The previous-frame cascade is the same.
       As built, the pin register loads one edge earlier, so slot 2p+1
       writes pair p at address p (specification, section "Line-buffer
       cascade").
     - Every bench run, bit-exact against the model on ramp and noise images
       whose neighboring pairs differ. The write-address assertion in
       ``nr3d`` (simulation only) checks every write of both cascades against the pair of its column,
       counted from the slots and the frame width, in every bench run. The
       sign-off fault ``cascade_stall_address``, a stall that moves the
       address on, is caught by it in test=stalls.
   * - DR-4. BIST read data never reached ``bist_dout``
     - The SRAM pin registers were gated by ``advance``, which is 0 while
       the streams stop for BIST. A good SRAM failed its compare on stale
       line-buffer data.
     - Serious
     - The pin registers capture on every BIST read. BIST data never enters
       the filter pipeline.
     - test=bist (patterns written and read back in all six SRAMs)
   * - DR-5. BIST entry and exit broke the SRAM's rule and the frame in
       progress
     - ``bist_en`` drove A_BIST_EN directly while the streams still used the
       SRAMs in the cycles around it, which the datasheet forbids and which
       neither the Liberty view nor the model shows. BIST mid-frame also
       overwrote rows that the frame still needed.
     - Serious
     - BIST inputs are registered once and A_BIST_EN is driven from the
       register. A_MEN and A_BIST_MEN are low around every change. BIST is
       granted only between frames with the pipeline empty, and the next
       frame waits meanwhile.
     - test=bist (BIST requested mid-frame waits and that frame stays
       bit-exact). An assertion in the SRAM wrapper.
   * - DR-6. A pixel reset alone lost the committed parameters
     - A commit completes, then ``pix_rst_n`` pulses alone. The pixel side
       returns to reset values while the register file reads back the
       committed ones, and no pending commit reloads them.
     - Serious
     - The pixel side clears a loaded flag on reset and accepts no pixel
       until it has asked for and received a fresh copy.
     - test=resets (commit, pixel reset alone, the next frame uses the
       committed set)
   * - DR-7. The parameter copy could sample changing registers
     - A write to LO (20 to 40) in the cfg cycle of the copy gives a mix
       such as 60 or 0, or a metastable value. A ``cfg_rst_n`` during a
       pending request clears the registers while the pixel side still sees
       the request.
     - Serious
     - A commit loads a commit bank, frozen until the acknowledge falls and
       not reset by ``cfg_rst_n``. Writes during a pending commit take effect
       at the next commit.
     - test=params (writes in every cfg cycle around a commit), test=resets
       (``cfg_rst_n`` in each cycle of the handshake). Each frame uses one
       committed set.
   * - DR-8. Frames offered back to back run below one pixel per cycle
     - The flush holds ``in_tready`` low for 2W + 2 slots and the drain, so
       three 128 x 64 frames with no gap run at 24,576 / 25,398 = 0.968
       pixels per cycle.
     - Serious
     - No change. Overlapping the flush with the next frame would need two
       parameter sets, tagged through every stage. VESA timing leaves 42
       blank lines against a flush of about two, and the target is one pixel
       per cycle within a frame. The documents state the figure.
     - test=workload (a pixel every cycle within each frame, input stall and
       output gap cycles 0), test=backtoback (records the figure)
   * - DR-9. The bottom two rows cannot meet 24 cycles
     - Rows H-2 and H-1 are completed by the last input row, so (0, H-2)
       leaves about W + 16 and (0, H-1) about 2W + 16 cycles after its
       completing pixel in any raster design.
     - Minor
     - The bound applies to rows 0 to H-3. The interface specification gives
       the bottom-row figures for the DMA's prefetch FIFO.
     - test=workload (latency over rows 0 to H-3), test=blanking (every
       pixel of rows 0 to H-3 within 24 cycles, rows H-2 and H-1 within
       W + 24 and 2W + 24)
   * - DR-10. The newest neighbor's chroma pair was incomplete at widths 3
       and 7
     - An odd center carries Cr. At width 7 its window completes at
       (x+3, y+2), whose pair's Cr is pixel x+4, not yet received. Width 3
       fails the same way at dx = +1.
     - Minor
     - The column lag L is the half-width rounded up to an even number
       (2 at widths 3 and 5, 4 at width 7).
     - Every bench run at the built width of 3, and ``make bench-widths``,
       which runs all eleven at widths 5 and 7 against the model at that
       width
   * - DR-11. A stage gated by its own valid never opens
     - After reset every valid is 0, so a clock gate enabled by the valid of
       the data it holds stays shut.
     - Minor
     - Each clock gate uses the valid of the data entering its stage. Valid
       bits run on the free clock.
     - Every bench run, since each starts from reset
   * - DR-12. The outline figures disagreed
     - 0.841 + 0.379 + 0.292 = 1.512 mm2 over a 2,360 x 1,180 um core is
       54.3%, and the channel between the west SRAMs is 507 um, not 480.
     - Minor
     - Core about 2,360 x 1,180 um, die about 2,400 x 1,220 um.
     - floorplan check (CI)
   * - DR-13. Clocking the SRAMs early gained nothing
     - Only the address, data and mask setups are negative. A_MEN and A_WEN
       need 0.31 to 0.97 ns at the slow corner, and the read path already
       has about 0.7 ns of slack.
     - Minor
     - The SRAM clock pins are balanced with the registers.
     - sign-off slack (slow corner, at the SRAM pins)
   * - Previous-frame port against clock insertion
     - 35% of the period inside seemed too little once the clock's insertion
       delay is added to the port path.
     - Not a fault
     - Port budgets count from the mean clock arrival at the registers, so
       insertion delay cancels. What remains is each port register's distance
       from that mean, which sign-off's clock check bounds.
     - sign-off slack and clock checks
   * - Cell count
     - A count by unit gives 37,000 to 40,000 cells at width 5 against the
       32,000 planned.
     - Not a fault
     - An estimate. The first synthesis counts cells and sets
       ``WINDOW_WIDTH``.
     - The width trial (run record "Synthesis at three window widths")
   * - R2-1. One damaged frame lost every later frame
     - A TUSER or TLAST mismatch in active video. The flush that followed
       ran with ``in_tready`` low while the frame was still arriving, and the
       block lost every later frame.
     - Serious
     - The flush starts at the mismatch and input is accepted and discarded
       meanwhile. An early TUSER closes the frame, and a new frame that
       arrives while it closes is discarded (interface specification,
       section "Input stream").
     - test=errors
   * - R2-2. The pixel side could load an uninitialized commit bank
     - After power-up the bank, which ``cfg_rst_n`` does not reset, could be
       copied before anything had been committed.
     - Serious
     - After each configuration reset the bank is loaded with the reset
       values before any request is answered. Temporal blending resets to
       off.
     - test=resets (after power-up from a random state with nothing
       committed, a 1280-pixel line passes without a mismatch and
       ``prev_tready`` stays 0)
   * - R2-3. The BIST controller could not tell when it had the SRAMs
     - The grant was internal, so the controller could not know from which
       edge its accesses would be taken.
     - Serious
     - A registered ``bist_ready`` output. A_BIST_EN is driven from a
       registered grant, with idle cycles around each change.
     - test=bist
   * - R2-4. A second commit during a pending one
     - A commit written while another was pending had no defined outcome.
     - Minor
     - It is acknowledged at once and remembered. After the first handshake
       the bank is reloaded and requested again, and STATUS.COMMIT_PENDING
       stays 1 until then.
     - test=params (both commits take effect, COMMIT_PENDING seen)
   * - R2-5. Sharpening had no exact formula
     - The plan named coring by CORE and a 4.4 gain but gave no integer
       formula, so the model and the RTL could round differently.
     - Minor
     - The integer formula in the interface specification, section
       "Sharpening".
     - The model's self-tests (the worked example and both rounding
       directions), and every bench run bit-exact against the model
   * - ECO1-1. The new flops could not all join their gate's leaves
     - Every clock leaf of the register file's gate (18) and of the active
       set's gate (16) drives 8 flops in release 1.0, so two of the three
       new flops have no leaf under the fanout limit.
     - Serious
     - Those two flops run on a free-clock leaf above their gate and load
       through a data select that copies the gate's enable and test
       enable. The design specification, section "Bypass (release 1.1)",
       says so.
     - Sign-off equiv and slack (hold in both modes at the fast corner) on
       the ECO layout, and the bypass run on the final netlist (gatesim)
   * - ECO1-2. BYPASS was never simulated
     - No model or bench change existed, and the release bench fails its
       registers run on the patched RTL, since CTRL now reads 3 after a write
       of all ones.
     - Serious
     - The model and bench patches in ``eco/``. The registers run checks CTRL
       bit 1 as read-write.
     - test=bypass, test=registers, the model's bypass tests
   * - ECO1-3. "The first frame whose TUSER beat is accepted after the copy"
     - A TUSER beat can be accepted while the frame start is held back (BIST
       entry, a parameter copy). A commit taken meanwhile applies to that
       frame, against the text of release 1.0.
     - Minor
     - The interface specification says that a frame uses the set held when
       it starts, and that a frame whose TUSER beat is accepted while
       COMMIT_PENDING is 1 may use either set.
     - test=bypass (a commit taken while BIST holds a frame back, and a
       commit just before a frame)
   * - ECO1-4. A configuration reset alone does not end bypass
     - After a configuration reset, a bypassed set keeps running on the
       pixel side while CTRL reads 0.
     - Minor
     - Stated in the Bypass section: bypass ends only when the pixel side
       takes a set with BYPASS at 0. A pixel reset alone brings the
       committed set back.
     - test=bypass (configuration reset alone, then pixel reset alone; a
       pixel reset alone with bypass committed), test=registers
   * - ECO1-5. Software of release 1.0 may set BYPASS
     - CTRL bit 1 was ignored in release 1.0, so a driver that writes all
       ones to CTRL now turns bypass on.
     - Minor
     - The interface specification says that bit 1 must be written 0 for
       the behaviour of release 1.0.
     - test=registers (CTRL mask 3)
   * - ECO1-6. Bypass at an odd width
     - At W = 15, which the register accepts but the specification does not
       allow, 32 of 120 bypassed beats differ from the input.
     - Minor
     - The Bypass section holds only for the frame sizes that "Frame
       format" allows.
     - None needed: no run uses an odd width
   * - ECO1-7. One flop drives 29 new gates
     - BYPASS fans out to the spatial copy, the gain gates in front of the
       sharpening multiplier and the blend flag, with buffers sized by
       fanout alone and no repair after rerouting.
     - Risk
     - Four buffers of eight loads at most, placed at the middle of their
       gates.
     - Sign-off electrical and slack (setup, slow corner) on the ECO layout
   * - ECO1-8. The reference netlist is built differently
     - Synthesis of the patched RTL restructures logic across the design
       (32,456 cells against 31,007), so the proof compares differently
       built cones.
     - Risk
     - None needed if the proof closes.
     - Sign-off equiv and rtl on the ECO layout
   * - ECO1-9. Scan chains change
     - Chain 7 grows by two flops and one pixel chain by one.
     - Risk
     - Each new flop is stitched after its twin and the chain report is
       rewritten by the ECO stage.
     - The scan shift check (``make eco-checks``) on the ECO netlist with
       the ECO's chain report
   * - CD-1. The logic region cannot hold the back end at the placement
       density
     - Less its pin bands the regions offer about 1.0 mm2. With only the
       window, line-buffer control, skid and stream control in the west
       channel, the logic region would be filled to 71 to 73%, above the
       placement density of 0.62, so 0.07 to 0.08 mm2 of back end spills
       into the channel and the south gap, and the plan's 54% counted the
       bands.
     - Risk
     - The plan gives the densities with and without the bands and the
       expected spill. The density stays 0.62: the first layout spread the
       cells to 46% of the west channel, 42% of the south gap and 55% of
       the logic region, routed without overflow and met timing.
     - ``make compact-congestion``; sign-off routing, drc, slack on the
       derivative
   * - CD-2. The channel mouth's track count ignored the layer adjustments
     - Between the pin bands the mouth has 567 tracks a layer, of which
       Metal3 and Metal5 leave about 765 usable for the roughly 640 nets
       that must cross it (84%), against about 1,215 tracks in release 1.0.
     - Risk
     - The plan counts the crossing nets and the usable tracks and rests on
       the global route as evidence: no overflow, tightest area 90%, inside
       the channel.
     - ``make compact-congestion``; sign-off routing and drc on the
       derivative
   * - CD-3. The clock tree's farthest sinks were misnamed
     - The pins sit at x = 1,110 to 1,150 um, near the die's middle and 350
       to 390 um west of the logic region's middle. The farthest sinks are
       SRAM 3's pin registers at about 1,800 um, not SRAM 0's at 1,500 um.
     - Minor
     - Corrected in the plan. Release 1.0 met skew with about 1,930 um.
     - ``make compact-checks`` (clock skew of both modes at both corners);
       sign-off clocks
   * - CD-4. The enable penalty was overstated
     - With ``stream_ctrl`` in the west channel the extra wire over the
       1,770 um basis is 580 um, about 0.9 ns at the plan's own rate, not
       1.7 ns, so about 3.5 ns are left.
     - Minor
     - Corrected in the plan.
     - ``make compact-stage-paths`` at placement and global route (stall paths
       +2.888 and +2.711 ns); sign-off slack
   * - CD-5. Stream control was placed in two regions
     - The regions table put it in the logic region, the text counted it in
       the channel.
     - Minor
     - The plan says nothing fences it and gives both cases. The first
       layout put it in the west channel.
     - ``make compact-stage-paths``
   * - CD-6. The cell count had no source
     - ECO 1 added 44 cells, yet the plan used 32,450 cells, 1,380 more
       than release 1.0 plus the ECO.
     - Minor
     - The plan cites the synthesis of the patched copy (32,456 cells with
       the SRAMs) and says that the difference comes from synthesis, not
       from the bypass logic.
     - Sign-off size and equiv on the derivative
   * - CD-7. The die bound was stated as a size
     - The plan gave "at most 2,087.6 x 1,043.8 um" and then chose 2,088.48
       um.
     - Minor
     - Only the area is a bound (2,178,869 against 2,178,946 um2), with the
       shape 2:1 to within 0.1%.
     - Sign-off goal ``die_area_um2``; ``make compact-checks`` (floorplan
       die area and outline setting)
   * - LP-1. The SRAM rows of the budget mix two ways of pricing
     - The plan scaled sign-off's measured SRAM power by exact access counts,
       but sign-off weighs each A_CLK condition by the separate duties of
       A_MEN, A_WEN and A_REN. A one-SRAM power run priced alternating reads
       and writes at 42.27 pJ a cycle, not 53.60. The plan's 14.6 mW for the
       six SRAMs was neither sign-off's figure (11.7 mW in the trial) nor the
       per-access one (18.3 mW).
     - Minor
     - The budget is derived on sign-off's basis and states the per-access
       figure apart.
     - Sign-off power on the layout (``power_mw`` and the SRAMs' instance
       power in the run record)
   * - LP-2. The previous-frame path saves less
     - In release 2.0 the first frame's previous-frame registers were
       clocked but their data never changed (0 bit toggles in
       ``previous_line``), so gating them saves only their clock, about
       0.4 mW, not 1.0 mW.
     - Minor
     - Corrected in the budget.
     - Sign-off power, by unit (``checks/power_units.py``)
   * - LP-3. The parameter copies save less
     - Sharing the row copies' 0.97 mW by flop count overstates the LO and
       SHIFT copies, whose data was constant while the centre's switches.
     - Minor
     - Corrected in the budget.
     - Sign-off power, by unit
   * - LP-4. Budget sums and a wrong statement
     - The breakdown left out the clock gates' 0.51 mW, two products were
       rounded wrongly, and the plan said the SRAMs have only a typical
       view, where the kit has slow and fast views too.
     - Minor
     - Corrected. The figures are said to come from the typical corner,
       which the power check uses.
     - None needed
   * - LP-5. Spare cells against "every cell serves the function"
     - 240 gates and their ties have open outputs and serve no present
       function.
     - Risk
     - None. The requirement is read as one on the RTL and on logic added
       to reach a size. Spare gates are the usual provision for metal-only
       changes, asked for with this release, counted apart from the
       function's cells and named ``spare_*``.
     - Sign-off structure, equiv and lvs on the layout; the run record's
       cell count
   * - LP-6. A tie net drove 20 inputs
     - Each cluster's single tie cell drove all 20 spare inputs against the
       fanout limit of 8. Sign-off's electrical check and the flow's limit
       report did not count the tie nets.
     - Minor
     - Three tie cells a cluster, at most 8 inputs each.
     - Own count of the tie nets' loads in the run record
   * - LP-7. Where the spares go in
     - The plan said after global placement, the stage puts them in after
       its last legalization.
     - Minor
     - Corrected in the plan.
     - None needed
   * - LP-8. The flush rows write the previous-frame SRAMs
     - At H = 4 the first flush row takes previous-frame row 3 and writes
       it into previous-frame SRAM 1, and the last flush row reads it. The
       plan said flush rows write nothing.
     - Minor
     - Corrected in the plan. The RTL and the access counts were right.
     - ``make lowpower-unit`` (no line write in flush rows)
   * - LP-9. The write check misses a lost write
     - With the line writes of row 5 suppressed the bench's scoreboard fails
       but the assertion stays silent, and it cannot see wrong write data or
       a missing read.
     - Minor
     - An odd slot that takes an input or previous-frame beat must now write
       exactly one SRAM of its group. Data and reads are left to the
       scoreboard and the unit bench, as the plan now says.
     - Sign-off fault ``row_store_missing_write`` (test=workload fails with
       the assertion); bench scoreboard; ``make lowpower-unit``
   * - ECO2-1. Release 2.2 outside sign-off and CI
     - ``make handoff`` wrote release 2.2's views, but no target ran its
       sign-off or own checks, ``make release`` ran release 2.1's bars, and
       no CI step ran the new register run.
     - Serious
     - ``make signoff`` signs off 2.1 and 2.2 with their own checks, ``make
       release`` runs release 2.2's bars, and CI runs ECO 2's model test and
       its function run with mutants.
     - ``make signoff``, ``make release``, ``make ci``
   * - ECO2-2. Emptied tie nets
     - The plan removed a tie net left with no load, the stage kept it on
       its tie cell (four nets, each with only a driver).
     - Minor
     - The stage keeps them, so that no cell loses a connection and frozen
       counts no removed cell, and the plan says so.
     - Sign-off frozen (cells_removed 0)
   * - ECO2-3. Congestion report of the ECO
     - The ECO stage's congestion report held release 2.1's markers, since
       the incremental route stores none of its own.
     - Minor
     - The stage writes no congestion report. Its routes are judged by the
       detailed router's count and sign-off's routing check.
     - ``make eco2``, sign-off routing
   * - ECO2-4. Delay and load of the decode
     - The plan put the new paths at about 2 ns and no new load on the
       address. Bit 19's path takes 3.96 ns (5.23 ns of slack), and the
       decode nets' slew at the slow corner rises to 1.09 ns (NAND3) and
       0.64 ns (OR4), within Liberty's 2.5 ns.
     - Minor
     - The plan quotes the measured figures.
     - ``make eco2-paths``, sign-off slack and electrical
   * - FG-1. Row store write check after the deferred write
     - Width 8, row 4, SRAM 0. Slot 5 of row 3 reads pair 0, slot 7 pair 1,
       slot 1 of row 4 pair 2, and pair 0 is written at the next edge. There
       release 2.2's check sees column 2 (or ``column_go`` low in a stall)
       and a read history of 2 and 1, so it fires on address 0. The last pair
       of each row is written when ``check_row`` has already stepped, so the
       turn check fires too.
     - Minor
     - The plan and section "Rotating row store" state the moved check. The
       write at the first edge after odd slot 2p + 1 is judged by that slot's
       column and row, held in registers, goes to address p, and matches the
       SRAM's read three reads back (slot 2p - 3).
     - The row store write assertion in ``nr3d`` in every bench run
       (test=workload, test=stalls), sign-off fault
       ``row_store_missing_write``
   * - FG-2. BIST read select one stage short
     - The plan keeps ``bist_rsel`` as in release 2.2, whose select passes
       the input register and two more, timed for the load of ``bist_dout``
       at t + 3. With the load at t + 4 it takes the select of edge t + 1. A read of SRAM 0 at edge t
       with ``bist_rsel`` 0, followed by ``bist_rsel`` 5 in the idle cycle,
       puts SRAM 5's pin register on ``bist_dout``, where the interface
       specification names the select of edge t.
     - Serious
     - The select gains one more register, as the pin register capture and
       the load of ``bist_dout`` do, and the plan says so.
     - test=bist (the bench drives a random ``bist_rsel`` in cycles without
       an access)
   * - FG-3. Spare latency
     - The plan counts eight of the 24 cycles as spare, but the bench
       measures 19, which leaves five. Its watch list holds six arithmetic
       stages (dividend, sharpen, divider, ``u_scale_c``, blend, motion).
       Splitting all of them gives 25 cycles, over the limit and over the
       DMA's W + 24 and 2W + 24.
     - Minor
     - The plan gives five spare cycles (24 - 19) and counts each cut
       against them.
     - test=workload, test=blanking (``bench_latency_cycles`` at most 24)
   * - FG-4. Frame start cut against BIST entry
     - With the frame start taken from a registered ``in_push``, a TUSER
       beat accepted at edge e, the first edge that samples ``bist_en`` at 1,
       meets ``bist_request`` at 1 at edge e + 1. The frame does not start,
       the SRAMs are handed over and the frame waits for the test. The
       interface specification, section "SRAM BIST" step 2, says that frame
       still starts and the hand-over waits for it.
     - Minor
     - If the cut is made, the start uses the frame permission registered
       with the push (its value at edge e), so the rule holds. The plan says
       so beside the cut.
     - test=bypass (commit during BIST with the TUSER beat at the edge of
       ``bist_en``), test=bist
   * - FG-5. STREAM_ERR window and previous-frame underruns
     - Temporal frame at 135 MHz with an empty previous-frame skid. The
       mismatching input beat is accepted at edge 0 and ``prev_tvalid`` is 0
       at edges 1 to 10. The slot takes both beats at edge 12 at the
       earliest, so the flag rises at edge 13. A pixel reset just after edge
       8 clears it before any ``cfg_clk`` edge sees it, though the interface
       specification says the event is reported. The count also assumes an
       empty input skid. With one older beat waiting, the slot takes the
       beat an edge later, still inside N.
     - Minor
     - The interface specification counts N from the edge at which the
       block takes the beat into its slot, or adds each cycle that the slot
       waits for a previous-frame beat, as it does for ``out_tready``. It also
       says whether the accepting edge is edge 0 or 1. No RTL change.
     - test=resets (the STREAM_ERR bound, with ``prev_tvalid`` held low
       after the beat)
   * - WD-1. Frame start across the larger die
     - The frame start runs from ``in_tvalid`` at the west pins through
       ``stream_ctrl`` to the previous-frame skid's ready at the ``prev_``
       pins. The pin groups are at least 2,414 um apart on the new die
       against 1,594 um in release 3.0, about 1.2 ns more at 0.141 ns per
       100 um, against release 3.0's +0.944 ns on this class.
     - Serious
     - The previous-frame port opens from the registered frame start, and
       the previous-frame push meets the skid's ready only at its last
       gates, in ``wide/rtl.patch`` before the trial, keeping release 3.0's
       BIST hand-over rule (FG-4). A register on that push took a beat past
       the TUSER beat while seeking and was dropped.
     - test=bist, test=bypass, test=stream, the trial's unit paths
   * - WD-2. Lane of the newest pixel in a short last word
     - Width 10, word 2 holds pixels 8 and 9. With the newest pixel always
       in lane 3, lane 1 still holds pixel 5, and the next row reads pixel 5
       at column 9, at every width 2 mod 4.
     - Moderate
     - The newest pixel goes into the lane of the word's last column, lane 1
       in a short word.
     - test=single and test=params at widths 10, 2,050 and 4,094
   * - WD-3. The choice rule and (c')
     - By the plan's first figures (c') planned about 68 mW, within
       68.7 mW, on a core 5% smaller than (a)'s, and two of the reasons given
       against it did not hold: release 3.0's plan was high, not low, and (b)
       was judged to carry every state with the same read on every other
       edge.
     - Moderate
     - The plan drops the two reasons and prices (c')'s added flops and
       selects, about 68 mW, within the line. (a) was kept, departing from
       the rule's letter for reasons of schedule risk that the plan states,
       and the departure was listed among the open items. The choice was
       made before release 4.0 was measured. Priced again from its measure,
       (c') plans 68.98 mW, 0.29 mW over the line, so the rule's letter
       picks (a) and the departure is closed.
     - ``python3 wide/memory_plan.py`` at ``4b8d864`` for the plan and at
       ``a8ff146`` for the pricing from the layout's power check at
       ``887c25a`` (design specification, section "Wide derivative
       (release 4.0)", "Pricing from release 4.0's measure")
   * - WD-4. Previous-frame stack beside the line pair
     - The stack beside the south line pair puts the ``prev_`` pins under a
       macro with no rows for the skid, and leaves the channel between the
       line pairs an east exit of about 275 um, where release 3.0 had its
       tightest routing.
     - Moderate
     - The stack stands at the east end of the south edge, with the
       ``prev_`` pins and skid in the span between the groups and the
       ``out_`` pins above the stack.
     - ``make wide-floorplan``, the floorplan check, the congestion map
   * - WD-5. A_REN's duty in sign-off's SRAM model
     - The plan's model figure for (a) assumed A_REN in half the slots, as
       in release 3.0. Its own schedule raises it in one slot of four, which
       the model prices about 4.5 mW lower. The ratio method carries the same
       assumption, so the two did not check each other.
     - Minor
     - ``wide/memory_plan.py`` takes each organization's A_REN duty. The
       budget carries the higher ratio-method figure and says that A_REN's
       duty moves sign-off's figure.
     - the layout's power check
   * - WD-6. Read-path margin arithmetic
     - 2 x 7.407 - 0.28 - 0.40 - 7.58 x 1.05 is 6.17 ns, not 6.57, and
       the table's 8.24 ns dropped the 0.40 ns setup.
     - Minor
     - Corrected to 6.17 and 8.64 ns.
     - sign-off's setup check with the multicycle path
   * - WD-7. Hold into the 64-bit macros
     - The 1024x64's hold on A_DIN, A_BM and their BIST pins is 0.052 ns
       longer at every fast-corner table point. Release 3.0's least hold,
       +0.032 ns on the BIST mask into a line SRAM, would read about
       -0.02 ns.
     - Minor
     - Named in the plan's paths to watch; the repair's hold margin into the
       SRAMs covers it.
     - sign-off's hold check at the fast corner
   * - WD-8. Enable margin quoted from an estimate
     - The plan quoted 2.54 ns to spare on the enable reach, release 3.0's
       estimate. The measure was +1.271 ns at global route, and the longer
       route on the new die leaves about +0.4 ns.
     - Minor
     - The plan quotes the measure and the new estimate, and the trial
       reports this class first.
     - the trial's unit paths, sign-off's setup check
   * - WD-9. Write and read edges
     - The plan said the write is two or more edges from the next read. At
       width 8 the write is at edge 4 and the next read at edge 5, and at
       widths 2 mod 4 a write falls between a read and its load. An
       assertion written from the sentence would fire on correct behaviour.
     - Minor
     - The plan says that a write never falls on a read edge and that a
       plain write may fall between a read and its load. The wrapper's
       assertion counts reads and write-throughs only.
     - every bench run, with the wrapper's assertion armed
   * - WD-10. Capacity of the 8192x32
     - The plan said one 8192x32 holds eight rows. At two pixels a word a
       4,094-pixel row takes 2,047 words, so it holds four.
     - Minor
     - Corrected; six rows take two such macros, 1.88 mm2, still larger
       than (a).
     - none needed
