=========================
Cyclades-BF design review
=========================

The plan was reviewed against the specification before design work started, by reviewers
who had no part in it. They worked concrete cases through the plan, recomputed its budgets
and reported the faults they could show. Rows R1 to R12 come from the review of the first
plan and rows S1 to S5 from the review of the revised plan. Each row below gives the
failing case, its severity, the fix now in the design and the test or run that covers it.
Bench runs are named by their plusargs, model checks are in model/test_model.py, and run
records are in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With identical quadrants a pointing error is a phase between the two halves, so the
       difference times the conjugate sum is purely imaginary. Its real part, which the
       detector accumulates, is zero for every error and the loop never moves.
     - high
     - Each difference channel is rotated by a quarter turn in the crossbar. The ratio is
       then tan of the residual phase per column, and the loop sign follows from it
       (Cyclades-BF specification, section 3.6).
     - Model checks of the ratio against tan at known offsets, ``test=tracking`` (closed
       loop from offset targets)
   * - R2
     - A toggle handshake replays or drops settings by write parity after a ring reset
       alone. A ring reset returns the PLL configuration to its default, the PLL loses lock
       and the core is reset. A core reset alone leaves the core on defaults while the ring
       reads back programmed values.
     - high
     - Four-phase level handshake for every setting group, full replay after a core reset
       with nothing applied before the next strobe, and setting registers and PLL
       configuration cleared only while both resets are asserted.
     - ``test=resets`` (each reset alone in mid-traffic, readback, PLL configuration
       unchanged)
   * - R3
     - In scan shift the reference may be idle, so the lock-qualified reset holds every
       core flop, and a synchroniser flop on a chain pulses the resets behind it.
     - high
     - In ``test_mode`` every reset comes from its pin through a mux after its
       synchroniser, the lock term is masked and synchroniser flops stay off the chains.
     - Scan shift simulation through every chain with the PLL unlocked and ``ref_clk``
       idle (planned), sign-off timing in mode shift
   * - R4
     - Five independent synchronisers on a reset net 3.5 mm long release up to one cycle
       apart, so Q3 can miss the first element set that Q0 to Q2 take.
     - high
     - One synchroniser at the top, and one local release stage in each quadrant, so all
       quadrants leave reset at the same edge. At ``NUM_CMUL`` = 2 every accepted set
       restarts the acceptance window.
     - ``test=release`` (release at each phase of the element stream), flat recovery
       timing in the flat timing script (planned)
   * - R5
     - The PLL keep-out lies under 23 south-edge pins of ``u_steer0``, with at most 15 um of
       routing room, and the port-0 pins were wrongly placed all on the south edge.
     - high
     - The SRAM row starts east of the keep-out at x 250, pin sides are stated correctly,
       and orientations face every pin side to a gap or the band.
     - ``scripts/check_floorplan`` (keep-out empty, orientations), top global route record
       in runs/
   * - R6
     - A band register on the outer partial buses alone adds beam 0 of one set to beam 1
       of the previous set, because each bus changes beam every cycle.
     - medium
     - Any band stage goes on all four buses with their tags, and the crossbar checks that
       the tags agree.
     - Tag assertion in the crossbar in every bench run, sign-off mutants
   * - R7
     - ``NUM_CMUL`` = 3 takes sets at uneven spacing or at the rate of 2, and at 2 the
       latency reached 12 with no room for a band stage.
     - medium
     - ``NUM_CMUL`` is 2 or 4. The adder tree feeds the partial register and the crossbar
       adds and rounds in one stage, which leaves 3 spare cycles at 4 and 1 at 2.
     - ``FIGURE sum_latency_cycles`` of ``test=workload``, trial synthesis record in runs/
   * - R8
     - The drain has no slack at ``NUM_CMUL`` = 4, so a cycle with ``sum_ready`` low is
       never made up and data is overwritten from then on.
     - medium
     - The drain may fall one slot behind before a loss, a loss sets the sticky flag
       ``overflow``, and ``sum_ready`` must be 1 in steady traffic. The recovery is
       revised under S4.
     - ``test=stalls`` (stalls of 1, 100 and 600 cycles)
   * - R9
     - An early strobe swaps in a half-written weight set, so the array is steered by two
       gradients for a slot.
     - medium
     - A beam swaps only when armed by a complete write of its set (S5).
     - ``test=strobes`` (slots of 55 and 300 sets, a missing strobe)
   * - R10
     - A clock trunk branched at the west end shares 0.4 ns between Q0 and the far end.
       OCV on the 4.6 ns left spreads arrivals by 0.46 ns, and with 0.25 ns inside a level
       the skew is 0.71 ns, over the limit of 0.7 ns.
     - medium
     - Unbranched trunk to the band centre, then symmetric spines, about 1.5 ns shared, and
       OCV in the clock budget (Cyclades-BF specification, section 11).
     - Flat insertion and skew script at every corner on the routed design (planned)
   * - R11
     - The first quadrant outline (975 x 323 um) is 49.9% full at synthesis, and taps,
       repair and the tree add 7 to 10 points, so it would end near 58%.
     - medium
     - Quadrant outline 1,020 x 370 um and die 4,280 x 1,070 um, set at RTL freeze from
       the trial placement.
     - ``scripts/check_floorplan`` (utilisation at placement and at the end), sign-off
       utilisation figure of the quadrant
   * - R12
     - With bottom edges aligned, the top edges of the 2 kB macros sit at an offset from
       the 6.9 um grid that overflowed global routing in the kit's notes.
     - medium
     - Each macro's top edge lies 0.8 um above a multiple of 6.9 um, so the two sizes sit
       at different heights.
     - ``scripts/check_floorplan`` (macro positions), top global route record in runs/
   * - S1
     - The port budgets ignore about 5 ns of clock insertion, and no port gives the
       neighbours the core clock, so the budgets do not say against which edge the
       neighbours are timed.
     - medium
     - Budgets count from the mean clock arrival at the port registers, as sign-off
       measures them, and the integration notes state the phase the neighbours must use.
       The physical delivery of that phase stays open until the tree is built.
     - Flat timing script once the tree exists (planned)
   * - S2
     - A short loss of PLL lock resets the core for less time than the ring handshake needs
       to clear, so the core leaves reset while the ring side still waits on the old
       transfer.
     - high
     - The replay handshake is self-timed and works for a core reset of any length
       (Cyclades-BF interface, section 8).
     - ``test=reset_length`` (minimum-length resets from a random state),
       ``test=reset_transfer``
   * - S3
     - A ring reset clears the held setting data while the core still sees the request, so
       the core takes a cleared value.
     - high
     - Payload registers have no reset and load only while request and acknowledge are
       both low, in both directions.
     - ``test=reset_transfer`` (resets in each cycle of a setting transfer)
   * - S4
     - After an overflow the sum output lost up to two slots and its slot alignment.
     - medium
     - The unread rest of the slot is sent as zero words, so every slot keeps 256 words
       per beam, and the drain continues with the next complete half. A slot that waits
       while a further one completes is dropped and flagged, which lets the drain regain
       its slack (Cyclades-BF interface, section 6.3).
     - ``test=stalls``
   * - S5
     - The arming rule could swap in weights from two gradients.
     - medium
     - The first write of a set (element 0) clears a beam's armed bit in every quadrant and
       the last (element 15) sets it, observed on the broadcast weight bus, so no extra
       port is needed.
     - ``test=strobes``
