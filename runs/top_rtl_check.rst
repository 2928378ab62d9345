Top: the rtl check and the scan flops' SI pins
==============================================

The scan step at the top rebuilds each of the 9,329 DFFHQNx1 flops as an
SDFHx1_ASAP7_75t_L under its own name, with SE on ``scan_en`` and SI on the flop's own
QN until the stitch, and adds taps and one tie cell for each tie load. The 23 TAP flops
(DFFASRHQNx1) stay as they are, among them ``tdo``, the top's one falling-edge flop. The
sign-off command's ``rtl`` check passes on the floorplan database and fails from
``4_scan.odb`` on, while ``equiv`` links the final netlist to the synthesised one. We ran
the check on databases that differ from the scan step by one change each, to find what
the failure follows.

What the check reports
----------------------

Every failing run below lists in its ``points.txt`` the same 79 points as the reference
build's last sign-off run, and the final database adds an 80th, the lockup latch
``scan_lockup_0_clk_fabric`` without a partner. Run V0 printed these lines, here without
the pending row's text::

    OPEN  rtl          4 of 6 items passed, 59 s
            fail registers: 19 of 9286 registers' next states differ from the RTL: u_event_counters.delay_line[0], grant_address[0], grant_address[1], grant_address[2], grant_address[3] and 14 more
            fail macros: 5 of 6937 macro inputs differ from the RTL: u_bitmap_memory.u_macro/raddr_in[0], u_bitmap_memory.u_macro/raddr_in[1], u_bitmap_memory.u_macro/raddr_in[2], u_bitmap_memory.u_macro/raddr_in[3], u_bitmap_memory.u_macro/raddr_in[4]
            note: 55 registers of the RTL have no partner: u_event_counters.delay_line[6][2], u_event_counters.delay_line[6][1], u_event_counters.delay_line[7][2], u_event_counters.delay_line[7][1], u_event_counters.delay_line[7][0] and 50 more

The 55 RTL registers without a partner are those that the synthesised netlist keeps
under another name or has merged with a twin. The 19 registers and the 5 memory inputs
are the points whose next state reads one of them.

=====================================================  =====  ===============================================
RTL registers without a partner                        Bits   In the synthesised netlist
=====================================================  =====  ===============================================
``u_event_counters.delay_line[1]`` to ``[11]``         44     the 13-by-4 delay line is flattened to
                                                              ``delay_line[0][0]`` to ``[0][47]`` and four
                                                              registers named after the events
``u_core_control.operation_slot_q[4:0]``               5      merged with ``operation_data_q[4:0]``, which
                                                              loads the same write data under the same enable
``u_job_memory.u_collar.compare_background[2:0]``,     5      merged with the bitmap memory's collar
``compare_invert``, ``compare_pending``                       registers, which take the same inputs
``u_tap.idcode_register[31]``                          1      merged with ``bypass_register``, since IDCODE
                                                              bit 31 is 0 and both shift ``tdi``
=====================================================  =====  ===============================================

================================================================  =====  ==============================
Points that differ                                                Bits   Reads
================================================================  =====  ==============================
``grant_address[4:0]``                                            5      ``operation_slot_q``
``u_bitmap_memory.u_macro/raddr_in[4:0]`` (macro inputs)          5      ``operation_slot_q``
``u_bitmap_memory.observation[4:0]``                              5      ``operation_slot_q``
``u_bitmap_check.match_one_q``, ``match_two_q``                   2      ``operation_slot_q``
``u_event_counters.multicast_event``, ``unicast_event``,          4      ``delay_line[11]``
``duplicate_event``, ``error_event``
``u_event_counters.delay_line[0]``                                1      the renamed delay line
``u_job_memory.mbist_fail``                                       1      the job collar's compare
                                                                         registers
``u_tap.idcode_register[30]``                                     1      ``idcode_register[31]``
================================================================  =====  ==============================

``operation_slot_q`` reaches these through the bitmap read address, which is
``{operation_second_q, operation_slot_q}`` during a slot clear, so bit 5 of each of those
buses passes.

The variants
------------

Each variant runs a copy of ``flow/scan.tcl`` on the reference build's ``3_pdn.odb``
(commit 17738bf) with one change, in the flow's environment for the top, and the check is
``signoff run signoff/duckweed.toml --only rtl`` on the result saved as ``final.odb``,
with ``stage_views`` on the reference build's stage views. F0 to F2 take the reference
build's routed ``final.odb`` and change only the SI nets. A run takes 51 to 75 s.

=====  ===================================================  =========  ====================================
Run    Change from the scan step                            SI on a    Result line
                                                            register
=====  ===================================================  =========  ====================================
C1     none: the floorplan database                         0          PASS  rtl  6 of 6 items passed, 64 s
V0     none                                                 9,329      OPEN  rtl  4 of 6 items passed, 59 s
V1     no flop swap (taps and ties only)                    0          PASS  rtl  6 of 6 items passed, 62 s
V2     swap only, no taps or ties                           9,329      OPEN  rtl  4 of 6 items passed, 59 s
V3     SI on the flop's own D                               0          PASS  rtl  6 of 6 items passed, 62 s
V7     SE on tie-low cells instead of ``scan_en``           9,329      OPEN  rtl  4 of 6 items passed, 63 s
V8     SI on tie-low cells                                  0          PASS  rtl  6 of 6 items passed, 64 s
V14    SI on the D of the flop swapped before it            0          PASS  rtl  6 of 6 items passed, 67 s
V15    SI on the QN of the flop swapped before it           9,328      PASS  rtl  6 of 6 items passed, 70 s
F0     none: the routed and stitched ``final.odb``          9,329      OPEN  rtl  4 of 6 items passed, 67 s
F1     ``final.odb``, every SI moved to its flop's D        0          PASS  rtl  6 of 6 items passed, 69 s
F2     ``final.odb``, every SI on a tie-low cell            0          PASS  rtl  6 of 6 items passed, 68 s
=====  ===================================================  =========  ====================================

With SE at 0 an SDFHx1 cell's next state is D whatever SI carries. V7 takes SE off
``scan_en`` altogether and ties it low, so its netlist has the floorplan's function with no
hold at all, and it fails in the same 79 points. Through ``equiv``, V0 and V7 each prove
"9352 of 9352 registers' next states ... equal to the synthesised netlist", in 18 s and
20 s. V1 clears the taps and ties, and F1 and F2 clear the chain order and the lockup
latch, which stays in both with its output unread.

To narrow it down, the next runs keep SI on the flop's own QN for a subset and put the
rest on D.

======================================================  ==============  ======
Flops whose SI stays on their own QN                    Flops           Result
======================================================  ==============  ======
``u_tap.bypass_register`` (V5)                          1               PASS
``u_core_control.operation_data_q[0]`` (V24)            1               PASS
``u_tap`` (V4)                                          58              PASS
``clk_core``, ``clk_fabric`` and ``tck`` (V9)           1,504           PASS
``u_ingress.fresh_clock`` (V10)                         1,117           PASS
the four ``u_ingress`` gated clocks (V11)               4,468           OPEN
``u_bitmap_check`` and ``u_output_stage`` clocks (V12)  3,357           OPEN
the first swapped, in four runs (V13)                   2,000, 2,500,   PASS
                                                        3,000, 4,000
the first swapped, in two runs (V13)                    4,750, 5,500    OPEN
the first swapped (V13)                                 7,500           PASS
the modules of the named points (V17)                   302             OPEN
all but those modules (V18)                             9,027           OPEN
``u_core_control`` (V19)                                84              OPEN
``u_event_counters`` (V20)                              53              PASS
``u_bitmap_memory`` and ``u_job_memory`` (V21)          99              PASS
``u_core_control.operation_data_q`` (V22)               28              PASS
the rest of ``u_core_control`` (V23)                    56              PASS
``u_core_control`` less ``unicast_count`` (V25)         52              OPEN
``unicast_count`` and ``operation_data_q`` (V26)        60              PASS
V19 less ``operation_data_q[27:5]`` (V27)               61              PASS
V25 less seven control registers (V28)                  43              PASS
V25 less the mode and address registers (V29)           37              PASS
V25 less ``operation_data_q[4:0]`` (V30)                47              PASS
======================================================  ==============  ======

Every OPEN result is the same 79 points, and the failure does not add up from its parts.
The 52 flops of V25 fail together while each of V28, V29 and V30, which leave out a few
of them, passes, and the first 7,500 flops pass where the first 4,750 fail. In each
failing run the check's ``abc.aig`` holds 41 to 147 bytes, against 142 to 549 kB in each
passing run. The verdict does not depend on load: the databases of V13 at 5,500 and 7,500
flops, checked again one at a time instead of three together, gave OPEN and PASS again. V28 leaves out ``bubble_count_q``, ``clear_done_q``, ``job_response_q``,
``operation_clear_q``, ``operation_second_q``, ``operation_write_q`` and
``table_cleared_q``, nine flops in all.

Cause
-----

The command misreads the SI pins of the SDFHx1_ASAP7_75t_L scan flops. With SE at 0,
held by the configuration or tied low in the netlist, SI reaches no next state, yet the
check's verdict follows which register outputs feed which SI pins. With every SI on a D
net or a tie cell it passes (V3, V8, V14, F1, F2). With SI on register outputs it fails in
some arrangements (V0, V7, F0) and passes in others (V15, V13 at 7,500). When it fails, it
finds no partner for the 55 registers that synthesis renamed or merged, and then reports
their readers as differing. Runs V7 and V3 show it on the scan step's database, and F0
against F1 and F2 on the final one. Our netlist keeps
every register's function, clock and reset through the scan step, so we leave
``flow/scan.tcl`` and ``flow/scan_stitch.tcl`` as they are. A stitched chain must feed SI
from a register, so no connection of ours can avoid the structure in the final netlist.

What failed or went unchecked
-----------------------------

We found no small set of flops that trips the check. The smallest failing set is V25's 52,
and the outcome is not monotone in the number of flops, so we stopped bisecting. V16,
with SI left unconnected, stopped in the scan step's ``check_setup`` on the unconstrained
pins and was never checked, and V6 matched no flop, so it repeated V3. We did not run the
stitch on a variant, nor try a synthesis that keeps the 55 registers under their RTL
names, which might let the check pair them without searching. The random-cycle part of the check and the gate-level bench were not
rerun on these databases.
