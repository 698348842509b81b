M1: mutants and the bench cases they called for
===============================================

``signoff run signoff/meshwork_thf.toml --only mutants`` draws 30 mutants over all modules and 20
more in control logic. Every run so far passed both bars. The draw follows each expression's text,
so it moved with the mover's edits.

.. list-table::
   :header-rows: 1

   * - Bench and RTL
     - All (of 30)
     - Control (of 20)
     - Survivors
   * - bench of fe2af82, the mover as it stood then (not committed)
     - pass
     - pass
     - 7, all in thf_mover
   * - same bench, mover of 9c89328 (P3, later taken back)
     - 30
     - 20
     - none
   * - bench of e3d5cef, mover of 7c2cc23
     - pass
     - pass
     - 5
   * - bench of 4f95d1e, mover of 7c2cc23
     - pass
     - pass
     - 4
   * - bench with the one-line frame and the held-refill reloads, RTL of cac8b8c
     - 30
     - 18
     - 2 (96 and 107), argued below
   * - bench with the stalls in mid-column, RTL of cac8b8c
     - 30
     - 19
     - 1 (96)
   * - same bench, RTL of 0260acb
     - 30
     - 19
     - 1 (96)

The first survivors led to new cases: tile rows above 63 (a tile-row bit stuck), a frame whose height
is a multiple of 16 (a last-row bit stuck), a write-back stall swept over every phase of an eviction,
core resets with refills owed, and a check that fails any raster tile starting more than 128 cycles
after the one before (a re-read of eviction words). Each new check was seen to fail on a faulty
wrapper or a patched copy of the mover.

At the RTL freeze four survivors remained (15, 96, 105 and 107 in the draw of cac8b8c). Two new phases
catch two of them, each seen failing on its mutant and passing on the RTL
(``--only bench,mutants``: bench 13 of 13, all 30 of 30, control 18 of 20):

- 15, ``slot_head[0]`` stuck at 1 where an eviction slot's pending word picks the bank read address.
  A lone one-beat write-back then never asks its bank and stalls until another eviction comes. The
  ``reset_core`` run now ends with a frame one line high, where every beat column is one write-back
  beat, and the input pauses after the first tile: the block must write the beat back and report idle.
  The mutant fails with "the block did not become idle".
- 105, the reset branch of the held-contents register stuck at 1. The register is then rewritten every
  cycle, and a reload right after a tile whose half still waits for refills labels that half with the
  new column while the banks still receive the old data. The ``backpressure`` run now ends with nine
  tiles whose reloads come right after each window phase; the mutant fails on the first of them.

Two survivors stay, and by the reasoning below they change no behaviour that the interface specifies:

- 107, the pending bit inverted in the bank read request of the fourth-oldest eviction slot. A slot
  is issued with every pending bit set, and a bit clears only when that slot reads the word, so while
  a valid slot is fourth-oldest its bank-5 bit is always set. The mutant only makes that slot wait for
  bank 5 until it is third-oldest. A trace of every accepted write-back beat in all nine runs gave the
  same addresses and data as the RTL, with only cycle timing and the order of the final flush beats
  moved, which the interface leaves open.
- 96, a snapshot that was held through a core reset dropped as the ring side leaves that reset. It
  differs only while the synchronized acknowledge is still high at that point. With ``clk`` faster
  than ``ring_clk`` the clk side has cleared it by then: a sweep of the reset's fall over 31 offsets
  after the snapshot write showed no difference at 0.943 ns and at 10 ns, and differences only with
  ``clk`` slower than ``ring_clk`` (20 and 30 ns), which no mode allows.

Stalls in mid-column
--------------------

107 turned out to be observable after all. The mutant keeps the fourth-oldest slot from reading bank 5,
so the slot can still miss that word when it reaches the head. Behind a long write-back stall that
costs a cycle whenever the lanes take bank 5 in the first cycle after the stall. The Meshwork-THF plan
(Links) now states what the four slots give: after a write-back stall of 18 cycles or more, the held
beat and up to four more rows of its beat column leave on consecutive cycles while ``wb_ready`` stays
high. The agent checks this after every such stall in every run.

The random stalls of ``backpressure`` met the right cycle in 3 of 5 seeds, and not in the seed that the
sign-off uses. The run now ends with 14 more tiles, one tile row of view 6 plus two tiles of the next.
Their motion vectors give the lanes the same bank pattern in every tile, and each beat column that they
write back is stalled after its second beat. A stall lasts at least 20 cycles and ends at a different
input beat modulo 8 each time, so the end of the stall meets every beat of a tile row. The run fails if
fewer than 16 of these stalls are followed by four beats of their column. On the RTL 33 of the 34
stalls are, and the bench passes (9 of 9, and seeds 1 to 12 of every run). On a source copy of the
mutant (bank 5, slot ``slot_head + 3``) the run fails four times in the new tiles and twice before:

.. code-block:: text

   BENCH FAIL agent: write-back beat 4 after a stall of 22 cycles came late: view 6 row 6 beat column 5 (15710.852 ns)
   BENCH FAIL agent: write-back beat 4 after a stall of 19 cycles came late: view 6 row 6 beat column 7 (15833.442 ns)

The mutants check on the same draw then gives 30 of 30 and 19 of 20, with 107 caught by
``backpressure`` (four failures, three of them in the new tiles). On the RTL of 0260acb, where the mover
keeps its write-back words and tags in packed arrays, the draw moves, the same mutant comes as number
108 and is caught by ``backpressure``, and the bars are again 30 of 30 and 19 of 20.

96 stays, because no input that the interface allows reaches it. The mutant differs from the RTL only
when a held snapshot meets an acknowledge that is still high in the first ring cycle after the core
reset has left the ring side. The clk side drops the acknowledge at the third ``clk`` edge after
``rst_n`` falls, and the ring side sees it low two ring edges later. The ring side leaves the reset at
the third ring edge after ``rst_n`` rises. So the acknowledge is already low whenever the pin stays low
over three ``clk`` edges, at any ratio of the two clocks. The port counts in the interface (Resets)
need that too. Scratch runs outside the bench confirmed this: 40 reset falls swept over a snapshot
handshake differed nowhere at 0.943 ns with 40 ns resets, nor at a 30 ns ``clk`` with 130 ns resets.
A 30 ns ``clk`` with 40 ns resets (two ``clk`` edges) gave 28 differences of 40. That same stimulus
makes the RTL fail the bench's port checks 132 times and trips the mover's answer assertion, so it
is outside the interface and makes no test. 19 of 20 is what the bench can reach on this draw.

Snapshot acknowledge released on a high request
-----------------------------------------------

A fault outside the draw passed every bench run of 3bab5b3. It changes the release condition of the
snapshot acknowledge in ``rtl/thf_cfg.sv``:

.. code-block:: text

   old: end else if (~snapshot_request_sync) begin
   new: end else if (!(~snapshot_request_sync)) begin

The acknowledge then falls in the cycle after each copy while the request is still high, so it toggles
and the counters are copied again every second cycle until the request falls on the ``clk`` side.
Whether it is left high depends on the number of ``clk`` edges that see the request. When it is, the
ring side never sees it fall, snapshot pending stays set and no later snapshot completes. At 0.943 ns
against 10 ns it is always left low, by the following reasoning. Counting ``clk`` edges from the
first after the request rises, the ring side first samples the acknowledge high less than 0.57 ns
after an odd-numbered edge. The request falls 20 ns later, which is 22 edges on, so the ``clk`` side
sees it high on an even number of edges and the acknowledge ends low. Every snapshot in the bench
completed. The interface does not fix the cycle of the copy within the handshake, so the later
copies alone are not something the bench can fail.

The ``ring`` run now ends with snapshots and commits at four slower ``clk`` periods, 6.6, 4.3, 3.1
and 1.9 ns, which is 1.5 to 5.3 times ``ring_clk`` and within the interface's lowest ratio of 1.5.
At each period it makes ten pairs, pair k (0 to 9) after a wait of k ring cycles, so that the request meets
the ``clk`` edges in different phases. It waits for each pending bit to clear and then checks the
counters and ``STATUS`` once. On the RTL the ``ring`` run passes, as do the other nine. On a source
copy with the fault it fails at the first period:

.. code-block:: text

   BENCH FAIL CONTROL bit 2 never cleared (9956.237 ns)
   BENCH FAIL CONTROL bit 2 never cleared (11736.237 ns)
   BENCH FAIL 10 errors in run ring

The same fault in the commit acknowledge (``~commit_request_sync``, one handshake earlier in the file)
was already caught by ``reset_core`` ("a core reset 28000 ps after a commit cleared it, which must be
held there") and now also fails the new phase with "CONTROL bit 0 never cleared". With the new phase
``signoff run --only lock,design,bench,coverage,mutants`` gives bench 14 of 14, lines 99.8% and
branches 99.5%, and mutants 30 of 30 and 19 of 20. The survivor is the held snapshot argued above,
numbered 95 in the draw of the current RTL. Each revision's bench passes on its patched copy (15 of 15
and 16 of 16).
