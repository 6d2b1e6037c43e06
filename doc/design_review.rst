.. ===========================================================================
.. design_review.rst
.. Findings of the plan review and their fixes
.. ===========================================================================

============================
Blackbuck-MD design review
============================

1. Review
=========

The plan of Blackbuck-MD was reviewed before design work against the
requirements alone. Concrete cases were worked through it step by step:
area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. Only
faults that a failing case shows are listed. The plan was then fixed, and
the documents carry each fix. Sections are cited as "interface" for the
Blackbuck-MD interface specification and "specification" for the
Blackbuck-MD specification.

A finding is high when it gives a wrong result, a hang or a layout that
cannot be built in normal operation, and medium when it needs a corner case
or a budget to show.

2. Findings
===========

The findings are listed in the following table, each with the bench run,
model test or flow run that covers it. A bench run is named by its
``test=`` argument.

+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| No. | Failing case                                   | Sev.   | Fix, or reason for none                      | Covered by           |
+=====+================================================+========+==============================================+======================+
| 1   | In a textured quadrant bi-predictive 4x4 could | high   | Bi-predictive costs only for 16x16, 16x8,    | model/test_model.py, |
|     | cost least and be chosen, but every level from |        | 8x16 and 8x8, which makes 19 passes and 304  | test=mvlimit         |
|     | 3.1 up sets MinLumaBiPredSize to 8x8 (H.264,   |        | transforms (specification 4.3). A candidate  |                      |
|     | Annex A, Table A-4), and 2160p120 needs level  |        | that would take two consecutive macroblocks  |                      |
|     | 6. A B_8x8 of four list-0 4x4 quadrants (16    |        | past 16 vectors is removed (specification    |                      |
|     | vectors) after a 16x16 (1 vector) gives 17     |        | 4.7).                                        |                      |
|     | vectors in two macroblocks, over MaxMvsPer2Mb  |        |                                              |                      |
|     | = 16 (Table A-1).                              |        |                                              |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 2   | Lambda, slice type and direct mode had no safe | high   | Two parameter sets with a macroblock count.  | test=boundary        |
|     | moment to change. In the last 30 cycles of the |        | Each macroblock takes its set when its       |                      |
|     | loop macroblock n of one picture is decided    |        | original is accepted (interface 10.1).       |                      |
|     | while the request of n+1 of the next picture   |        |                                              |                      |
|     | is derived, and one APB write takes about five |        |                                              |                      |
|     | pclk cycles, or 55 core cycles.                |        |                                              |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 3   | With a round trip of 196 cycles, a period at   | medium | The round trip is a requirement on motion    | test=workload at the |
|     | LANES = 3 is still about 196 + 16 + 8 + 33 =   |        | compensation, at most 512/LANES - 60 cycles, | LANES in use         |
|     | 253 cycles against a budget of 170.            |        | 196 at two lanes. Only two lanes are built   |                      |
|     |                                                |        | (finding 47, specification 2.4).             |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 4   | The kit's models of the 256x34 and 256x64      | medium | A model of the project's own for each of the | test=wide            |
|     | macros OR new data into the old word. An       |        | four types, with a plain write and the read  |                      |
|     | above-row entry written +4 and then +2 reads   |        | during a write stated (specification 3.3).   |                      |
|     | back +6 one row later, and in a four-state     |        |                                              |                      |
|     | simulation every zero bit becomes unknown.     |        |                                              |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 5   | The two 8x4 vectors of one quadrant could      | medium | One reference index for each quadrant,       | model/test_model.py, |
|     | carry different reference indices (upper 0,    |        | sub-shape and list. A mismatch removes that  | test=mvlimit         |
|     | lower 1), which H.264 cannot code, since it    |        | sub-shape and list from the quadrant and     |                      |
|     | has one reference index for each 8x8 (section  |        | sets STATUS.REF_MISMATCH (interface 4).      |                      |
|     | 7.3.5.2).                                      |        |                                              |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 6   | Temporal direct with the current picture at    | medium | Scaling at full width. A component out of    | model/test_model.py, |
|     | POC 1, RefPicList1[0] at POC 2, mvCol y =      |        | range removes direct 8x8 of that quadrant    | test=temporal        |
|     | +1800 and DistScaleFactor 384 gives mvL0 y =   |        | and direct 16x16 and sets                    |                      |
|     | (384 x 1800 + 128) >> 8 = 2700, outside 12     |        | STATUS.DIRECT_RANGE. The request leaves      |                      |
|     | bits, and the 64-bit request wrapped it to     |        | clamped, so the number of direct beats does  |                      |
|     | -1396.                                         |        | not change (specification 4.8).              |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 7   | rst_n falls 300 ps after a clk edge.           | high   | Staged core reset. The handshake flops are   | test=core_reset      |
|     | pred_ready and dreq_valid stay high until the  |        | cleared one edge before the logic behind     |                      |
|     | next edge, where the neighbour completes a     |        | them and released one edge after it          |                      |
|     | transfer into logic that is reset at that same |        | (interface 9.1, specification 3.2).          |                      |
|     | edge.                                          |        |                                              |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 8   | Motion compensation offers the original of     | high   | Order rule. Every beat of n+2 follows the    | test=workload,       |
|     | macroblock n+2 while the banks of n still wait |        | last direct beat of n, and a beat that       | test=order           |
|     | for the direct beats of n, which queue behind  |        | breaks it is accepted, dropped and flagged   |                      |
|     | it on the same port. The port deadlocks on     |        | in STATUS.ORDER (interface 3.2).             |                      |
|     | legal traffic.                                 |        |                                              |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 9   | A rst_n pulse of about 2 ns falls between two  | high   | The bridge's copy of the core reset comes    | test=short_reset     |
|     | pclk edges during an APB write. The core drops |        | from a reset synchronizer in pclk with rst_n |                      |
|     | the request, the bridge's synchronizer never   |        | on its asynchronous input. The access        |                      |
|     | sees the pulse, and apb_pready stays low for   |        | completes with apb_pslverr high and the      |                      |
|     | ever.                                          |        | request is dropped (interface 9.1).          |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 10  | In a picture one or two macroblocks wide the   | medium | The write-back register is forwarded to the  | test=edges           |
|     | above or above-right neighbour of n+1 is n     |        | neighbour fetch (specification 5.3).         |                      |
|     | itself, and the above-row memory returns it    |        |                                              |                      |
|     | from before the write-back of n.               |        |                                              |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 11  | A presetn pulse after the core had performed a | medium | A write whose request reached the core       | test=apb_reset       |
|     | write was said to leave the registers          |        | before presetn takes effect, and the master  |                      |
|     | unchanged.                                     |        | sees the transfer aborted (interface 9.2).   |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 12  | Rows narrower than 14 um beside macros were    | high   | ASAP7's tap cell is also the end cap of      | placement            |
|     | blocked. With four channels of 14 um the spine |        | every row segment, so short rows stay        |                      |
|     | was 42.6 um wide, and its logic filled about   |        | usable. The channels are about 6 um, and the |                      |
|     | 100% of it.                                    |        | spine is 74.62 um wide and 61% full          |                      |
|     |                                                |        | (specification 7.3).                         |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 13  | Under the same rule the east strip beside R3   | high   | As for 12. Each strip keeps its rows with    | placement            |
|     | had 204 um2 of rows for 224 um2 of             |        | end-cap taps, 1,380 um2 for 224 um2 of cells |                      |
|     | pass-through flops and port buffers.           |        | (specification 7.3).                         |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 14  | The quadrant step needs 6 to 7 stages at 909   | high   | What the chain cannot change is computed     | test=workload (loop  |
|     | ps (neighbour select and median, code length,  |        | ahead. The minimum of the ten candidates is  | checked at the ports |
|     | lambda product, a 13-way compare, 10-way once  |        | two stages of 4-way compares, a quadrant     | on every             |
|     | sub-8x8 bi-prediction is gone), so the loop    |        | step is 6 cycles, temporal direct leaves the | macroblock),         |
|     | took about 40 cycles against 36.               |        | loop, and the loop is 33 cycles              | placement            |
|     |                                                |        | (specification 2.3).                         |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 15  | The grid was sized for 28 mW of macro power,   | medium | The grid is sized for the power that         | signoff ir           |
|     | but sign-off adds the macro figures to each    |        | sign-off loads, and the drop is checked      |                      |
|     | macro's own Liberty power of 3.09 mW (1.345 pJ |        | first over the 256x34 macros (specification  |                      |
|     | an edge at its clock pin and 0.13 mW of        |        | 9).                                          |                      |
|     | leakage), 84 mW in all.                        |        |                                              |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 16  | Spatial direct with every neighbour on list 0  | high   | A B-slice macroblock always has 16 direct    | model/test_model.py, |
|     | alone gives predFlagL1 = 0. Neither the number |        | beats. The engine ignores the data of the    | test=edges           |
|     | of direct beats nor the direct prediction was  |        | unused list and forms the direct prediction  |                      |
|     | defined for that case, so the engine and       |        | by the request's prediction flags (interface |                      |
|     | motion compensation could disagree on the      |        | 3.2, specification 4.3).                     |                      |
|     | length of the direct stream.                   |        |                                              |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 17  | The reset synchronizers assert asynchronously, | high   | Two plain flops (hold0 and hold1) follow     | test=core_reset,     |
|     | and their outputs fed synchronous logic        |        | each reset synchronizer before any           | test=short_reset     |
|     | directly. rst_n falling just before a clk edge |        | synchronous logic, and the resets are        |                      |
|     | reaches some handshake flops before that edge  |        | registered from them (specification 3.2).    |                      |
|     | and others after it, which breaks the staging  |        |                                              |                      |
|     | of 7.                                          |        |                                              |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 18  | The vector limit could leave a macroblock with | high   | Every macroblock carries at most 15 vectors, | model/test_model.py, |
|     | no legal candidate. After a macroblock of 16   |        | so 16x16 with one list always fits the next  | test=mvlimit         |
|     | vectors the budget of the next is 0, and       |        | one. In the quadrant chain one vector is     |                      |
|     | within B_8x8 the first three quadrants could   |        | reserved for each quadrant still to be       |                      |
|     | take the whole budget and leave none for the   |        | chosen (specification 4.7).                  |                      |
|     | fourth.                                        |        |                                              |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 19  | With dreq_ready and dec_ready registered at    | high   | The two ready inputs drive the load enables  | test=stalls          |
|     | the pin, the output stage acts on the ready of |        | of their output registers directly. They are |                      |
|     | the cycle before. A beat offered in the cycle  |        | the only inputs not registered at the pin    |                      |
|     | in which ready falls is counted as taken, and  |        | (interface 2).                               |                      |
|     | the receiver never gets it.                    |        |                                              |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 20  | Vectors and shape beats could not be matched   | high   | mv_data carries the parity of the macroblock | test=order,          |
|     | to their macroblock. A vector of n+1 sent      |        | and a last flag, and mv_ready is held low    | test=stalls          |
|     | while the bank of n was still filling, or      |        | until the bank is free. The shape stream of  |                      |
|     | shape beats of n+1 sent before n was complete, |        | n is complete before that of n+1 starts, and |                      |
|     | were written into the wrong macroblock.        |        | only complete macroblocks are loaded         |                      |
|     |                                                |        | (interface 3.2 and 4, specification 3.4).    |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 21  | A P-slice macroblock had no event that ends    | high   | The engine sends a P_Skip request, and the 8 | test=pslice          |
|     | it. It has no list-1 passes and had no direct  |        | direct list-0 beats end the macroblock. No   |                      |
|     | stream, so its decision never started.         |        | list-1 passes are sent, and the vector port  |                      |
|     |                                                |        | carries 41 vectors (interface 3.2 and 5).    |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 22  | The flow built the outline of the netlist      | high   | The flow sets the frozen outline. The        | check-floorplan, run |
|     | estimate, 335.88 x 167.94 um, while the RTL    |        | floorplan check holds the die to it and      | route 4              |
|     | freeze derived 332.64 x 166.32 um, so every    |        | judges utilization on the placed design      |                      |
|     | later figure was on the wrong die. Utilization |        | before the tree, with the routed figure      |                      |
|     | was judged on the routed database, where the   |        | reported beside it.                          |                      |
|     | tree and hold repair add about 3.5 points      |        |                                              |                      |
|     | (54.42% in run route 2).                       |        |                                              |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 23  | The router left 6,615 violations after two     | high   | The placement density is 0.56, just above    | run route 4,         |
|     | passes, 5,330 of them in the spine and 3,357   |        | the padded cells' share of the free rows, so | detailed route       |
|     | in front of column R1, on M2 to M4, while      |        | the cells spread over the whole free core.   |                      |
|     | global routing used 31% of the tracks with no  |        | Global routing keeps back 50% of M2 and 40%  |                      |
|     | overflow. Placement packed the spine at its    |        | of M3 for pin access. Partial blockages in   |                      |
|     | density of 0.62 and left the areas between and |        | front of the macro pins were tried and       |                      |
|     | below the west columns nearly empty.           |        | dropped: the global placer counted them      |                      |
|     |                                                |        | inside both strip fences and diverged.       |                      |
|     |                                                |        | Padding cannot reach the detailed placer,    |                      |
|     |                                                |        | which crashes in its group placement once a  |                      |
|     |                                                |        | cell is padded.                              |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 24  | The router stopped after its second pass       | medium | The debug output is gone and the router runs | run route 4,         |
|     | because 12 threads needed 47.7 GB with swap.   |        | to zero violations or 64 passes on 12        | detailed route       |
|     | Its memory grows with the share of the die it  |        | threads, with swap on the machine. On a      |                      |
|     | has routed, not with its debug output: without |        | routed database its memory grows faster      |                      |
|     | the maze log it held 14.2 GB at 10% of the     |        | still (38 GB a fifth of the way through its  |                      |
|     | first pass, as before.                         |        | first pass on 6 threads), so the ECO stage   |                      |
|     |                                                |        | does not route again. The cause of the       |                      |
|     |                                                |        | growth is not found.                         |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 25  | 582 M6.W.2 markers repeat at the M5 strap      | high   | The stack's cut array has seven rows, so its | signoff drc          |
|     | pitch and half the M8 pitch: the M5-to-M8 via  |        | M6 pads are 0.52 um tall (specification      |                      |
|     | stacks took M6 pads 1.5 um tall from the full  |        | 9.1).                                        |                      |
|     | cut array under the 1.6 um M8 strap, against a |        |                                              |                      |
|     | maximum of 0.64 um.                            |        |                                              |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 26  | The routed tree had 155.5 ps of skew and 406.4 | high   | A buffer per macro and a tree per strip,     | make clock-report,   |
|     | ps of insertion at SS. Macros were attached to |        | each tapped into the clk tree at the         | signoff clocks       |
|     | leaf nets by a guess of 1 ps/um (u_above_mem2  |        | register mean by measured arrival; gate      |                      |
|     | at 382.2 ps), the east strip arrived up to 69  |        | copies limited to 20 um of spread            |                      |
|     | ps after the mean, and gate copies that        |        | (specification 8).                           |                      |
|     | reached across the die had clock slews of up   |        |                                              |                      |
|     | to 211 ps at SS.                               |        |                                              |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 27  | In shift both clocks come in phase, but pclk   | high   | A chain of delay stages at the pclk pin      | signoff slack        |
|     | reached its registers at about 90 ps and clk   |        | brings the pclk registers to the clk         |                      |
|     | at about 297 ps, so pclk-to-clk paths failed   |        | register mean (specification 8).             |                      |
|     | hold by up to 172.9 ps at SS and scan_out[7]   |        |                                              |                      |
|     | by 86.7 ps.                                    |        |                                              |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 28  | 5,735 of the 12,750 hold buffers of run route  | medium | After the tree each chain is restitched so   | make check-final     |
|     | 2 sat on scan links only, between neighbouring |        | that the flops of one leaf follow each       |                      |
|     | flops on different leaves of the tree, most of |        | other. Hold repair at the clock stage found  |                      |
|     | them in the crowded spine.                     |        | 1,870 endpoints against 5,345.               |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 29  | Setup missed by 72.9 ps at SS and 548 pins     | high   | An ECO stage on extracted parasitics swaps   | signoff slack,       |
|     | broke the slew limit, and nothing repaired the |        | threshold flavours in place, faster for      | signoff electrical   |
|     | design after detailed routing.                 |        | setup and slower for hold. The routed        |                      |
|     |                                                |        | database cannot be routed again on this      |                      |
|     |                                                |        | machine (finding 24), so buffering for slew, |                      |
|     |                                                |        | capacitance and hold stays with the repair   |                      |
|     |                                                |        | at global route.                             |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 30  | Synthesis mapped every constant 0 to one TIELO | medium | Each tie load gets a tie cell of its own     | signoff electrical   |
|     | cell, whose net crossed the die with a slew of |        | beside it after global placement.            |                      |
|     | 2.965 ns.                                      |        |                                              |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 31  | Runs route 1 and 2 diverged at global route    | medium | Every stage runs on a fixed thread count, 8, | CI on a clean clone  |
|     | from equal clock-stage figures, and the thread |        | and 12 in detailed routing. The strip fences | against run route 4  |
|     | count came from the environment.               |        | take their members in name order, since the  |                      |
|     |                                                |        | order of object handles changed from run to  |                      |
|     |                                                |        | run and moved 10 cells in detailed           |                      |
|     |                                                |        | placement.                                   |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 32  | In run route 5 the ECO stage reported +5.8 ps  | high   | The ECO stage runs three passes, each a      | run route 5, ECO     |
|     | of setup at SS for its result, while sign-off  |        | fresh session that starts from the swaps of  | stage                |
|     | and a fresh session on the same SPEF found     |        | the pass before and the extracted            |                      |
|     | -17.6 ps. A swap leaves the nets of the        |        | parasitics.                                  |                      |
|     | swapped cell timed with estimated parasitics   |        |                                              |                      |
|     | for the rest of the session.                   |        |                                              |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 33  | In run route 4 one branch buffer drove eight   | medium | A leaf of the main trees more than 25 ps     | make clock-report,   |
|     | leaves up to 130 um apart across the east      |        | after the mean is tapped again, like a macro | run route 5          |
|     | macro columns, and their registers came up to  |        | (specification 8).                           |                      |
|     | 70 ps after the mean.                          |        |                                              |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 34  | Hold misses in shift at SS lay on paths        | medium | Repair sessions time hold between the clocks | signoff slack, run   |
|     | between clk and pclk registers, which the      |        | as shift does, and keep the functional setup | route 5              |
|     | functional constraints exempt from hold, so no |        | bound.                                       |                      |
|     | repair saw them.                               |        |                                              |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 35  | Two pins stayed over the slew limit in run     | high   | The ECO stage ends with a step that adds     | signoff electrical,  |
|     | route 6, each on a two-pin net of the          |        | repeaters at most 120 um apart, routes their | run route 8          |
|     | reference bus 267 or 211 um long, which no     |        | nets in a scratch copy read from DEF, where  |                      |
|     | flavour swap can mend. The detailed router on  |        | the nearby wires of other nets stand as      |                      |
|     | the routed database takes up every wire that   |        | special wires, splices the wires in, and     |                      |
|     | it meets again and held 19.5 GB a tenth of the |        | checks that their DEF reads back equal.      |                      |
|     | way through a pass with five nets to route.    |        |                                              |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 36  | Sign-off's LVS of run route 7 found 28 shapes  | high   | The last ECO pass writes the pins over the   | signoff lvs, run     |
|     | of the database missing from the GDS. The      |        | slew limit, and the repeater step extracts   | route 8              |
|     | repeater step had extracted parasitics in the  |        | only after its database is saved.            |                      |
|     | session that saved the database, and           |        |                                              |                      |
|     | extraction orders the wires it runs on: the    |        |                                              |                      |
|     | router's 187,060 patch rectangles were dropped |        |                                              |                      |
|     | and short segments joined, which KLayout then  |        |                                              |                      |
|     | merged.                                        |        |                                              |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 37  | Sign-off's routing check of release 1.0 found  | high   | The repeater step runs the router's rule     | signoff routing, run |
|     | two corner-spacing markers on M3 beside one    |        | check over each changed net's region on the  | route 9              |
|     | net of the repeater step. The router in the    |        | spliced database, and routes the nets again  |                      |
|     | scratch copy applies no corner spacing against |        | around every marker at a changed net, three  |                      |
|     | special wires: its rule check finds neither    |        | times at most.                               |                      |
|     | marker in the copy, and both on the spliced    |        |                                              |                      |
|     | database.                                      |        |                                              |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 38  | In releases 1.0 and 1.1 every ungated register | medium | Ungated registers and lockup latches hang on | make clock-report,   |
|     | sat behind delaybuf_0\_ and clkbuf_regs_0\_,   |        | leaf buffers of their own, so the clk net    | run clock 3, runs    |
|     | 52.7 ps at SS on the worst path of release     |        | carries leaf cells only and the builder      | route 10 and 11      |
|     | 1.0. The tree builder moves the registers that |        | makes one tree (specification 8).            |                      |
|     | share a net with clock gates to a tree of      |        |                                              |                      |
|     | their own and pads it to the depth of the gate |        |                                              |                      |
|     | tree, and the register mean carried the        |        |                                              |                      |
|     | padding.                                       |        |                                              |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 39  | Each trunk stage of the release 1.1 tree cost  | medium | The builder clusters ten leaf cells within   | run clock 3, runs    |
|     | 20 to 35 ps at fanout 2, so the insertion came |        | 60 um, and a register sits eight cells below | route 10 and 11      |
|     | from the number of stages: the latest sink was |        | the clk pin (specification 8).               |                      |
|     | at 360.3 ps at SS.                             |        |                                              |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 40  | The 28 taps of release 1.1 hung about 1.7 mm   | medium | Each tap hangs on its driver through a feed  | make clock-report,   |
|     | of wire on trunk nets that also fed registers. |        | buffer placed at the driver. The strips join | run clock 3, runs    |
|     | Seven leaves of gated registers below the taps |        | the main tree by leaf buffers, and a late    | route 10 and 11      |
|     | of u_col_mem3 and the west strip root came 28  |        | branch is fed again as a whole               |                      |
|     | to 42 ps after the mean.                       |        | (specification 8).                           |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 41  | In the ECO stage after run route 10 the        | medium | A new cell at whose pin the router leaves a  | run route 11         |
|     | scratch router left spacing violations and     |        | violation is aimed four rows away and the    |                      |
|     | shorts on M2 between two new repeaters' pins   |        | stage places and routes again, six attempts  |                      |
|     | and held wires of other nets. A keep-out there |        | at most (specification 12).                  |                      |
|     | moved the fault to the next held wire, and     |        |                                              |                      |
|     | routing again every net with a shape near the  |        |                                              |                      |
|     | new pins (111 nets) left 68 violations.        |        |                                              |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 42  | Every case ran at a round trip of 150 cycles   | high   | Nine round-trip cases, B slices with spatial | make round-trip, run |
|     | (word 2 of each case header), so no run        |        | and with temporal direct and P slices at R = | round trip 1         |
|     | measured the period at the longest round trip  |        | 4, 98 and 196, run on the locked testbench   |                      |
|     | that the interface allows, 196 cycles, nor at  |        | by make round-trip in CI and in make own. It |                      |
|     | a short one, where the order rule and the      |        | fails over 256 cycles at R up to 196 or over |                      |
|     | staging registers of stage load and the        |        | 43 cycles of loop (specification 2.4).       |                      |
|     | decision are most exposed.                     |        |                                              |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 43  | At R = 196 a B macroblock took 259 cycles, 260 | high   | The decision takes both costs of a beat in   | make round-trip on   |
|     | with temporal direct, over 256. The direct     |        | one cycle, the fetch reads the word after    | the RTL of release   |
|     | stream took 24 cycles from its first to its    |        | next at the edge that empties the memory     | 1.2 and of release   |
|     | last beat, not 15, because the decision took   |        | output, and a list-0 store of the next word  | 1.3, run round trip  |
|     | one direct cost a cycle and the fetch of the   |        | loads the list-0 register. A stream of 16    | 1                    |
|     | original and list-0 words let a costed beat go |        | beats takes 17 to 19 cycles once the shape   |                      |
|     | every other cycle.                             |        | stream of its macroblock has ended (at most  |                      |
|     |                                                |        | 27 before), and the period is at most 256    |                      |
|     |                                                |        | cycles up to R = 196 (specification 2.4).    |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 44  | A release run after the main figures have      | medium | After the first complete run of a changed    | the recorded run of  |
|     | moved by more than 2% fails sign-off's record  |        | design that passes every other check,        | release 1.3          |
|     | check, because runs/signoff.csv holds the      |        | signoff run --record on that database, and   |                      |
|     | figures of the release before (bench_mb_cycles |        | the file is committed before the release     |                      |
|     | 213 against 205).                              |        | run.                                         |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 45  | The bridge's reset synchronizers in pclk fall  | high   | Each synchronizer output passes one plain    | make apb-reset,      |
|     | between edges and drove its control flops      |        | pclk flop before any synchronous use         | test=core_reset,     |
|     | directly. With rst_n falling in the capture    |        | (specification 6.2, interface 9.2 and 9.3).  | make four-state      |
|     | window of the edge that launches a request,    |        |                                              |                      |
|     | req took the launch and state the failure, so  |        |                                              |                      |
|     | every later access hung; with presetn there,   |        |                                              |                      |
|     | req rose while the hold registers kept the     |        |                                              |                      |
|     | previous write, which the core performed       |        |                                              |                      |
|     | twice.                                         |        |                                              |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 46  | After presetn abandoned a write held for a     | high   | An abandoned held write moves to a parked    | make apb-reset       |
|     | busy set, a read waited behind it as long as   |        | slot and returns when its set is free. A     |                      |
|     | the set stayed in use, because the register    |        | later write to the sets or SET_CTRL waits    |                      |
|     | block served one request at a time.            |        | for it (interface 9.2).                      |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 47  | At LANES = 3 a B-slice picture took 206 cycles | medium | Only two lanes are built, and elaboration    | make elaboration     |
|     | a macroblock against 170, since the shape      |        | stops for any other LANES (specification 2.2 |                      |
|     | stage dispatches one beat at a time and a beat |        | and 11).                                     |                      |
|     | of four transforms holds the port for two      |        |                                              |                      |
|     | cycles at any lane count.                      |        |                                              |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+
| 48  | The specification listed bbmd_mv_pred as a     | medium | The module and its row are removed. The      | make elaboration     |
|     | unit of bbmd_direct, but no module             |        | netlist does not change.                     |                      |
|     | instantiated it.                               |        |                                              |                      |
+-----+------------------------------------------------+--------+----------------------------------------------+----------------------+

3. Results
==========

What each covering test or run showed is given in the following table.
Bench runs pass when their last line is ``BENCH PASS``, and every run below
passed in the sign-off bench check unless the table says otherwise.

+-----+---------------------------+---------------------------------------------------------------+
| No. | Test or run               | Result                                                        |
+=====+===========================+===============================================================+
| 1   | model/test_model.py,      | The model never forms sub-8x8 bi-prediction. In test=mvlimit  |
|     | test=mvlimit              | no macroblock pair decided by the engine carries over 16      |
|     |                           | vectors, and every decision equals the model's.               |
+-----+---------------------------+---------------------------------------------------------------+
| 2   | test=boundary             | Three pictures with different lambda, slice type and direct   |
|     |                           | mode. Every macroblock is decided with its own set, equal to  |
|     |                           | the model.                                                    |
+-----+---------------------------+---------------------------------------------------------------+
| 3   | test=workload             | 205 cycles per macroblock at two lanes with a round trip of   |
|     |                           | 150 cycles, against 256 (213 in release 1.2).                 |
+-----+---------------------------+---------------------------------------------------------------+
| 4   | test=wide                 | A row of 240 macroblocks and three more. The above-row motion |
|     |                           | of each row is read back as written, and the decisions equal  |
|     |                           | the model's.                                                  |
+-----+---------------------------+---------------------------------------------------------------+
| 5   | model/test_model.py,      | A mismatched reference index removes its candidate and sets   |
|     | test=mvlimit              | STATUS.REF_MISMATCH, read back over APB.                      |
+-----+---------------------------+---------------------------------------------------------------+
| 6   | model/test_model.py,      | The DistScaleFactor 384 case gives 2700 at full width. The    |
|     | test=temporal             | engine drops direct for the quadrant, sets                    |
|     |                           | STATUS.DIRECT_RANGE and still sends 16 direct beats.          |
+-----+---------------------------+---------------------------------------------------------------+
| 7   | test=core_reset           | Core resets at several phases with every handshake busy. The  |
|     |                           | handshake outputs are low from edge 4 and no transfer lands   |
|     |                           | in logic under reset.                                         |
+-----+---------------------------+---------------------------------------------------------------+
| 8   | test=workload,            | Motion compensation sends macroblock n+2 as early as the rule |
|     | test=order                | allows without a hang. Every injected order violation is      |
|     |                           | dropped and flagged in STATUS.ORDER.                          |
+-----+---------------------------+---------------------------------------------------------------+
| 9   | test=short_reset          | A two-cycle rst_n pulse between pclk edges during a write and |
|     |                           | a read ends each access with apb_pslverr high, and an access  |
|     |                           | in the next pclk cycle completes.                             |
+-----+---------------------------+---------------------------------------------------------------+
| 10  | test=edges                | Pictures one, two and three macroblocks wide with spatial     |
|     |                           | direct equal the model.                                       |
+-----+---------------------------+---------------------------------------------------------------+
| 11  | test=apb_reset            | presetn during a write at several phases. A write whose       |
|     |                           | request reached the core reads back changed, and the master   |
|     |                           | sees the transfer aborted.                                    |
+-----+---------------------------+---------------------------------------------------------------+
| 12  | placement                 | Sign-off's placement check passes on the placed and the       |
|     |                           | routed databases, taps included, with the short rows beside   |
|     |                           | the macros in use.                                            |
+-----+---------------------------+---------------------------------------------------------------+
| 13  | placement                 | As for 12. The strips hold the two reference stages, their    |
|     |                           | port buffers, leaf clock buffers and hold buffers.            |
+-----+---------------------------+---------------------------------------------------------------+
| 14  | test=workload, placement, | The loop takes 38 of 43 cycles at the ports on every          |
|     | signoff slack             | macroblock. Placed setup slack at SS was +10.8 ps (run place  |
|     |                           | 6). Routed, sign-off reads -72.9 ps at SS (run route 2), the  |
|     |                           | worst path is load_quadrant to key_sum in the decision unit.  |
+-----+---------------------------+---------------------------------------------------------------+
| 15  | signoff ir                | Run route 2: static drop 0.56% on VDD (3.94 mV) and 1.60% on  |
|     |                           | VSS (11.2 mV) at 126 mW, within 2%. The macro power is an     |
|     |                           | estimate from typical-only views.                             |
+-----+---------------------------+---------------------------------------------------------------+
| 16  | model/test_model.py,      | A B slice always gives 16 direct beats, and with list 0 alone |
|     | test=edges                | the direct prediction uses list 0 only.                       |
+-----+---------------------------+---------------------------------------------------------------+
| 17  | test=core_reset,          | rst_n falling at four phases of the clk cycle reaches every   |
|     | test=short_reset          | handshake flop at the same edge.                              |
+-----+---------------------------+---------------------------------------------------------------+
| 18  | model/test_model.py,      | Every macroblock carries at most 15 vectors, and the fourth   |
|     | test=mvlimit              | quadrant always has a legal candidate.                        |
+-----+---------------------------+---------------------------------------------------------------+
| 19  | test=stalls               | Random ready stalls on ``dreq_ready`` and ``dec_ready``.      |
|     |                           | Every beat is held until it is taken and none is lost.        |
+-----+---------------------------+---------------------------------------------------------------+
| 20  | test=order, test=stalls   | Shuffled and repeated vectors and a wrong parity. Vectors and |
|     |                           | shape beats are matched to their macroblock.                  |
+-----+---------------------------+---------------------------------------------------------------+
| 21  | test=pslice               | P slices end on 8 direct list-0 beats and are decided as the  |
|     |                           | model decides them.                                           |
+-----+---------------------------+---------------------------------------------------------------+
| 22  | make check-floorplan,     | The die is 332.640 x 166.320 um. Utilization is 51.56% of the |
|     | make check-final, run     | core on the placed design and 55.17% on the routed one,       |
|     | route 4                   | against 52% within 2 points.                                  |
+-----+---------------------------+---------------------------------------------------------------+
| 23  | run route 4, detailed     | The router's first pass left 28,731 violations (42,977 in run |
|     | route                     | route 2), and it reached zero in seven passes and 52.0        |
|     |                           | minutes. Sign-off's routing check found no violation, open or |
|     |                           | short.                                                        |
+-----+---------------------------+---------------------------------------------------------------+
| 24  | run route 4, detailed     | Seven passes on 12 threads, at a peak of 44.4 GB after the    |
|     | route                     | second, with the swap file unused.                            |
+-----+---------------------------+---------------------------------------------------------------+
| 25  | signoff drc               | Run route 4 passes the deck on its sampled windows, with no   |
|     |                           | M6.W.2 marker. The static drop is 0.80% on VDD and 0.83% on   |
|     |                           | VSS at 129.5 mW, against 0.56% and 1.60% in run route 2. The  |
|     |                           | cause of the earlier imbalance between the rails was not      |
|     |                           | found.                                                        |
+-----+---------------------------+---------------------------------------------------------------+
| 26  | make clock-report,        | Run route 5, routed and extracted: skew 86.4 ps at SS and     |
|     | signoff clocks            | 65.6 ps at FF (133.1 and 109.8 ps in run route 4, 155.5 and   |
|     |                           | 113.1 ps in run route 2), and 360.3 ps at the latest sink at  |
|     |                           | SS (377.4 ps in run route 4). The macros arrive 3.2 to 32.8   |
|     |                           | ps before the register mean. Sign-off's clocks check passes,  |
|     |                           | with the port registers within 29.7 ps of the mean at SS and  |
|     |                           | clock slew at most 45.3 ps at TT. Skew and insertion stay     |
|     |                           | open at SS.                                                   |
+-----+---------------------------+---------------------------------------------------------------+
| 27  | signoff slack             | In run route 5 every hold check in shift is met, +11.3 ps at  |
|     |                           | SS, +9.1 ps at TT and +3.1 ps at FF (-172.9 ps at SS in run   |
|     |                           | route 2, -10.7 ps in run route 4), since hold repair now      |
|     |                           | times the paths between clk and pclk.                         |
+-----+---------------------------+---------------------------------------------------------------+
| 28  | make check-final, run     | Hold repair at the clock stage found 1,842 endpoints and      |
|     | route 5                   | inserted 4,840 buffers (5,345 and 6,620 in run route 2). The  |
|     |                           | routed design holds 6,777 hold buffers, 494.0 um2 or 2.88% of |
|     |                           | the cell area, with the 1,937 of repair at global route       |
|     |                           | (5.42% in run route 2).                                       |
+-----+---------------------------+---------------------------------------------------------------+
| 29  | signoff slack, signoff    | Run route 5: hold met in both modes at every corner, 2 pins   |
|     | electrical                | over the slew limit at SS (120 in run route 4), and setup     |
|     |                           | -17.6 ps at SS on one endpoint, which the ECO stage's own     |
|     |                           | timing showed as +5.8 ps (finding 32).                        |
+-----+---------------------------+---------------------------------------------------------------+
| 30  | signoff electrical        | Run route 4 has 79 TIELO and 9 TIEHI cells. Its worst slew is |
|     |                           | 379.4 ps on wire21514/A, against 2.965 ns on the one tie net  |
|     |                           | of run route 2, and the capacitance limit is met everywhere.  |
+-----+---------------------------+---------------------------------------------------------------+
| 31  | CI on a clean clone, run  | A clean clone of commit 7917b14 built by CI gave a            |
|     | route 4                   | synthesized netlist and floorplan, global placement, repair   |
|     |                           | and placed databases byte-identical to those of run route 4.  |
+-----+---------------------------+---------------------------------------------------------------+
| 32  | run route 5, ECO stage    | On run route 5's routed database the second pass, in a fresh  |
|     |                           | session, saw the -17.6 ps setup miss that the first pass had  |
|     |                           | not shown, and repaired it with one more swap. The third      |
|     |                           | pass, also fresh, found +5.2 ps at SS, and sign-off of run    |
|     |                           | route 6 found the same, with every slack item passed.         |
+-----+---------------------------+---------------------------------------------------------------+
| 33  | make clock-report, run    | Eight late leaves were tapped again, each within 5 ps of the  |
|     | route 5                   | mean with placement parasitics. The routed latest sink fell   |
|     |                           | from 377.4 to 360.3 ps at SS.                                 |
+-----+---------------------------+---------------------------------------------------------------+
| 34  | signoff slack, run route  | Hold in shift is met at every corner, +11.3 ps at SS.         |
|     | 5                         |                                                               |
+-----+---------------------------+---------------------------------------------------------------+
| 35  | signoff electrical,       | The repeater step put three repeaters on the two nets of the  |
|     | release 1.0               | reference bus and routed five nets in its scratch copy at a   |
|     |                           | peak of 10.2 GB. No pin is over the slew limit at any corner, |
|     |                           | the worst at 319.3 ps against 320 ps. The routing check of    |
|     |                           | sign-off found 2 corner-spacing markers on M3 between patches |
|     |                           | of the router on one new net and wires that stood in the copy |
|     |                           | as special wires, which stay open.                            |
+-----+---------------------------+---------------------------------------------------------------+
| 36  | signoff lvs and drc, runs | Run route 7 failed LVS on 28 shapes and DRC on 28,106         |
|     | route 7 and 8, release    | markers. With the search for the pins moved to the last swap  |
|     | 1.0                       | pass, the final DEF of run route 8 holds 187,077 patch        |
|     |                           | rectangles, KLayout joins no path, and LVS and DRC of release |
|     |                           | 1.0 pass.                                                     |
+-----+---------------------------+---------------------------------------------------------------+
| 37  | signoff routing, run      | The rule check after the first splice found the two markers   |
|     | route 9,                  | of release 1.0, and none after the second route, which moved  |
|     | release 1.1               | two patches of the new net 72 and 144 nm. Sign-off's routing  |
|     |                           | check found 0 violations, and failed only on the pending row  |
|     |                           | of those markers. Release 1.1 repeated the ECO stage from a   |
|     |                           | clean checkout with the same result, and sign-off passed.     |
+-----+---------------------------+---------------------------------------------------------------+
| 38  | make clock-report, run    | With leaf buffers on the ungated registers and lockup latches |
|     | clock 3, runs route 10    | the clk net carries 2,844 leaf cells and no register, and the |
|     | and 11                    | builder builds one tree without delay buffers. The register   |
|     |                           | mean at SS fell from 310.1 ps (release 1.1) to 299.6 ps       |
|     |                           | routed in runs route 10 and 11.                               |
+-----+---------------------------+---------------------------------------------------------------+
| 39  | run clock 3, runs route   | Clusters of ten within 60 um give 285 cluster buffers and     |
|     | 10 and 11                 | five H-tree levels, eight cells from the pin to 19,541 of the |
|     |                           | 21,294 registers; the builder's own clustering gave nine. The |
|     |                           | latest sink at SS fell from 360.3 ps to 323.4 ps routed, in   |
|     |                           | runs route 10 and 11.                                         |
+-----+---------------------------+---------------------------------------------------------------+
| 40  | make clock-report, run    | Six late branches and the 18 macro buffers hang on feed       |
|     | clock 3, runs route 10    | buffers, and every tap ended within 15 ps of its aim with     |
|     | and 11                    | placement parasitics. Routed skew in run route 11, which is   |
|     |                           | signed off, is 73.8 ps at SS and 48.0 ps at FF, against 80    |
|     |                           | ps; the port registers lie within 33.9 ps of the mean.        |
+-----+---------------------------+---------------------------------------------------------------+
| 41  | run route 11              | The first route after run route 10 left violations on M2 at   |
|     |                           | the pins of two repeaters. Moved four rows up, both were      |
|     |                           | routed clean at the second attempt; the rule check's corner-  |
|     |                           | spacing markers cleared at the fifth attempt, run by hand,    |
|     |                           | and the stage's own loop runs the steps in order. Sign-off of |
|     |                           | run route 11 passed with no pin over the slew limit.          |
+-----+---------------------------+---------------------------------------------------------------+
| 42  | make round-trip           | The nine cases pass the locked testbench at every round trip. |
|     |                           | At R = 4 the loop is not timed, because the testbench's       |
|     |                           | conditions for it do not hold, and in B slices it is timed    |
|     |                           | from R = 128 on.                                              |
+-----+---------------------------+---------------------------------------------------------------+
| 43  | make round-trip, run      | On the RTL of release 1.2 the check failed with 259 cycles (B |
|     | round trip 1              | spatial) and 260 cycles (B temporal) at R = 196. On release   |
|     |                           | 1.3's RTL it passes with 251, 252 and 243 cycles (P) at R =   |
|     |                           | 196 and a worst loop of 38 cycles, and the twelve runs of the |
|     |                           | sign-off testbench pass unchanged.                            |
+-----+---------------------------+---------------------------------------------------------------+
| 45  | make apb-reset,           | Eight phases of rst_n and of presetn around the launching     |
|     | test=core_reset,          | edge, a split capture forced on the request flop inside the   |
|     |                           | window, and the release edges. On the RTL of 14acc9e 5 of     |
|     |                           | these tests fail (hang after the core reset, STATUS written   |
|     |                           | twice, release edge); on adb8e1f every test passes.           |
|     | make four-state           | The four-state run checks apb_pready and apb_pslverr from the |
|     |                           | second pclk edge at which presetn is low, as interface 9.2    |
|     |                           | states, and fails with                                        |
|     |                           | tests/cases/four_state/bridge_reset_late.patch, which clears  |
|     |                           | the bridge one edge later.                                    |
+-----+---------------------------+---------------------------------------------------------------+
| 46  | make apb-reset            | A LAMBDA write held behind a busy set, presetn, then a read   |
|     |                           | of ID, a STATUS write and a second LAMBDA write. On 14acc9e   |
|     |                           | the read waits over 20 pclk cycles; on adb8e1f it completes   |
|     |                           | in 5, the STATUS write completes at once, and the two LAMBDA  |
|     |                           | writes land in order once the set is free.                    |
+-----+---------------------------+---------------------------------------------------------------+
| 47  | make elaboration          | On 14acc9e LANES 1, 3 and 4 elaborate. On adb8e1f Yosys stops |
|     |                           | on each of them and elaborates LANES = 2.                     |
+-----+---------------------------+---------------------------------------------------------------+
| 48  | make elaboration          | On 14acc9e bbmd_mv_pred is not in the hierarchy under         |
|     |                           | blackbuck_md. On adb8e1f every file's module is.              |
+-----+---------------------------+---------------------------------------------------------------+
