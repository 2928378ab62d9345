Bench: the survivors of release 1.1
===================================

At the release bars the mutants check counts only the design's own bench, the twelve
runs that each design description lists. At release 1.1 eleven drawn mutants survived
those runs, four at the top and seven at the stage, one of them twice (record "Release
1.1", section "What failed or went unchecked"). The four runs of the extra bench caught
them, but the release bars do not count an extra bench. We made the twelve runs catch
each of them with a check aimed at what the mutant breaks, and removed the extra bench.

Why they survived
-----------------

Seven of the mutants act only in test mode. A lane pair's clock gate held on, the lost
reset of ``mid_active``, the activity terms that let an idle pass read its word, and the
overwrite term of ``select_sum`` all change the sum register or the write address at
edges where no pass needs them. In normal operation no output uses those values. In test
mode a lane adds the observation register, a fold of its memory's inputs in the cycle
before, and those inputs include the sum register and the write address, so the same
mutants change the sums that leave. The observation select stuck at 0 shows only in test
mode too. The twelve runs sent no pass in test mode.

The two macro write enables stuck on in test mode overwrite the macros during a spell in
test mode, which only a round reopened after the spell shows. The carry-propagate term
changes a sum only for operands whose carry runs through its group. The collar read
strobe stuck at 0 in stage 0 sum memory 2 hides a fault of that macro, and the only
planted fault of the twelve runs was in stage 2. The handshake core, with its response
enable inverted, loads the response in every cycle but the acknowledge's, so the
response is right one ``clk_core`` cycle after the acknowledge. At the normal clock rate
the fabric side's synchroniser takes longer than that.

What we changed
---------------

The bench holds twelve runs, the most that the sign-off command takes, so each added
check joins the run whose sections it covers.

==========================  ================================================================
Run                         Change
==========================  ================================================================
``test=mbist`` with the     Bits 12 and 13 of word 59 are also shorted in all four sum
stuck bit                   memories of stage 0. The status must be 0x8020F, so each stage 0
                            collar must report its own macro.
``test=rules``              Ends with the 64 carry rounds of the former ``test=carry``.
``test=crossing``           Ends with the slow-core reads of the former ``test=handshake``.
``test=tap``                Ends with the observation sequence of the former
                            ``test=observation``, and the lane pair model judges every lane
                            that leaves during it.
==========================  ================================================================

The lane pair model (testbench description, section "The lane pair model") follows each
lane pair's registers, clock gate, sum memory and observation register one ``clk_core``
cycle at a time, with a mask of the bits that it knows, and so predicts the sums that
leave in test mode. Two new spells in test mode, one after full rounds and one right
after the core reset under a stream of contributions, use a job that reads as one worker
in test mode, so the bench knows each pass's internal action. Their passes come alone
and back to back, some refused, some not for aggregation and some with lanes left idle.

Results
-------

Each mutant below failed the run named, first at the check named first. Where the lane
pair model is named second, it failed in the same run as well, with a line such as::

    BENCH ERROR at 20658000 ps, core cycle 21969: test mode, pass accepted at edge 21952:
    element 4 is 0efb32be, the lane pair model gives 4e4c1a10 (known bits ffffffff, ...)

======  ====  =================================================  =================  ==============================
Level   No.   Mutant                                             Run                Check
======  ====  =================================================  =================  ==============================
Top     1     ``~in_overwrite[l]`` stuck at 1 in ``select_sum``  ``test=tap``       lanes of alike lane pairs, and
              (stage 2, lane pair 3)                                                the lane pair model
Top     9     a lane pair clock gate's ``test_enable`` stuck     ``test=tap``       lanes of alike lane pairs, and
              at 1 (stage 1, lane pair 3)                                           the lane pair model
Top     12    ``test_mode`` stuck at 0 at the observation mux    ``test=tap``       lanes of alike lane pairs, and
              (stage 3, lane pair 2)                                                the lane pair model
Top     107   ``u_handshake_core.acknowledge`` inverted at the   ``test=crossing``  job read data at the slow
              response registers                                                    ``clk_core``
Stage   2     lane pair 0's clock gate ``enable`` stuck at 1     ``test=tap``       lanes of alike lane pairs, and
                                                                                    the lane pair model
Stage   21    ``reset_n`` stuck at 1 at ``mid_active``           ``test=tap``       lanes of alike lane pairs, and
              (lane pair 2)                                                         the lane pair model, in the
                                                                                    spell after the core reset
Stage   24    a carry-propagate term stuck at 0 in ``result``    ``test=rules``     sums of the carry rounds
Stage   92    ``|in_lane_valid`` stuck at 1 in ``in_active``     ``test=tap``       lanes of alike lane pairs, and
              (lane pair 2)                                                         the lane pair model
Stage   95    ``~test_mode`` stuck at 1 in a macro's write       ``test=tap``       sums of the reopened rounds,
              enable (lane pair 1)                                                  and the lane pair model
Stage   104   the same in lane pair 3                            ``test=tap``       sums of the reopened rounds,
                                                                                    and the lane pair model
Stage   96    ``macro_read`` stuck at 0 in lane pair 2's collar  ``test=mbist``     RUNBIST status 0x8020B, not
                                                                 with faults        0x8020F
Stage   108   ``in_action == ACTION_UNICAST`` stuck at 1 in      ``test=tap``       lanes of alike lane pairs, and
              ``in_active`` (lane pair 0)                                           the lane pair model
======  ====  =================================================  =================  ==============================

The scores are the mutants check's, which counts the design's own bench alone once the
configurations have no extra bench. Before is commit a7321d6, measured with a copy of
each configuration without its ``[[extra_bench]]`` entry. The middle column is the bench
after the runs were folded in and before the lane pair model was added.

====================  ==================  ==================  ==================
Mutants caught        Before              Runs folded in      After
====================  ==================  ==================  ==================
Top, all              27 of 30 (90%)      30 of 30            30 of 30 (100%)
Top, control          19 of 20 (95%)      20 of 20            20 of 20 (100%)
Stage, all            27 of 30 (90%)      29 of 30            30 of 30 (100%)
Stage, control        15 of 20 (75%)      20 of 20            20 of 20 (100%)
====================  ==================  ==================  ==================

The runs at the branch's head printed::

    PASS  mutants      2 of 2 items passed, 193 s     (top)
          all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
          control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)
    PASS  mutants      2 of 2 items passed, 46 s      (stage)
          all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
          control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Coverage stays at 100% of lines and branches at both levels (587 and 315 at the top,
104 and 27 at the stage). The twelve runs
take 2.4 s together, against 2.1 s before: ``test=tap`` takes 0.43 s instead of 0.28 s
and ``test=rules`` 0.26 s instead of 0.24 s. ``test=tap`` checks 2,300 to 3,100 lanes
against the lane pair model, 1,000 to 1,700 of them in test mode, and passes with
``+seed=1`` to ``+seed=12`` from Verilator's all-ones and random starts.

Commands
--------

From the repository's root, with at most four threads and two runs at once::

    signoff run signoff/duckweed.toml -j 4 --release --only mutants --out build/so_top_mutants
    signoff run build/own_top.toml -j 4 --only mutants --out build/so_top_own_before
    signoff run build/own_stage.toml -j 4 --only mutants --out build/so_stage_own_before
    signoff run signoff/duckweed.toml -j 4 --only mutants --out build/so_top_mutants
    signoff run signoff/duckweed_stage.toml -j 4 --only mutants --out build/so_stage_mutants
    signoff run signoff/duckweed.toml -j 4 --only lock,design,bench,coverage --out build/so_top
    signoff run signoff/duckweed_stage.toml -j 4 --only lock,design,bench,coverage --out build/so_stage

The first refuses with ``SIGNOFF ERROR: a release runs every check: drop --only``. The
two ``own`` configurations are copies of ``signoff/duckweed.toml`` and
``signoff/duckweed_stage.toml`` without the extra bench, written into the build folder
and not kept. To repeat a mutant's run, use ``mutants/runs/NUMBER.log.cmd`` in the
output folder.

What failed or went unchecked
-----------------------------

- We could not apply the release bars themselves, since a release run needs every check
  and this branch has no layout. The mutants check on configurations without an extra
  bench is the nearest form. It draws the same mutants against the same bars.
- Gate-level simulation was not run. The lane pair model follows the RTL's cycle timing,
  which the netlists keep, but the next release build's ``gatesim`` should confirm that
  ``test=tap`` passes on them.
- In both quick runs the lock check failed with ``fail files: 1 of 23 locked files are
  missing or changed: signoff/duckweed_eco.limits.toml``. That file belongs to other
  work and is not on this branch. Design, bench and coverage passed.
- The collars of the sum memories other than stage 0's four and stage 2's memory 1 are
  still tested by no planted fault. The drawn mutants do not include one of them.
- In test mode the lane pair model knows a contribution's first flag only on the
  one-worker job, so the four older spells are judged mostly by the comparison of alike
  lane pairs, which cannot see a fault that acts in all four lane pairs of a stage alike.
