# Shantou-TBS

Shantou-TBS is the four-channel timing-based servo demodulator of a linear tape
drive controller, built as a hard macro in IHP SG13G2. Each channel takes 8-bit
servo ADC samples at 140 MHz, runs them through a matched filter and a peak
detector with sub-sample interpolation, frames the servo bursts, and reports
the lateral position, the tape speed and the longitudinal position (LPOS) word
over a 64-bit fabric link at 100 MHz. The same link carries configuration,
filter shapes and peak-history reads. Six 256x48 SRAMs hold the shape library
and each channel's last 256 peaks. The macro is L-shaped: its north-east
quarter is left to the servo ADC.

![Routed design](doc/images/routed.png)

The picture is the final database of release 1.1's run 022 (commit 3e476ea),
drawn by `make place-image IMAGE_STAGE=6_final` and reduced to 900 pixels
with ImageMagick.

## Status

**Release 1.0** is signed off and handed over (run 019, `make signoff` of
commit 5181b43: SIGNOFF PASS, 31 groups, and `--release` SIGNOFF PASS). Its
files stay as they are: `make RELEASE=1.0 ...` builds it, and run 020 rebuilt
its synthesized and placed databases from commit 92b46a0 with run 019's
checksums (`1_synth` 488eaaf4, `3_place` 2cb68057).

**Release 1.1 is signed off** and cut from run 022: `make signoff` of commit
d3f449d ended `SIGNOFF PASS tbs-1.1: 31 passed`, and `signoff run --release`
of commit 319c2c8, with the record of that database, ended the same. It
mends three faults of release 1.0 at its ports and extends the stage-balance
check to every register of the pipeline (run records 021 and 022):

- an inbound word accepted around a servo reset was discarded by the restart
  and never answered; the inbound FIFO now keeps its words through a servo
  reset alone;
- a word from the outbound arbiter's skid register left after a servo reset;
  the skid word is now discarded while the crossings are halted;
- a rejected apply shape or commit set the reject flag after the next packet
  had cleared it; the reject is now raised in the cycle in which its packet
  is handled;
- the stage report now places every pipeline register, the lane write
  included, in the stage that writes it, and the check fails on a stage without
  a figure. The divider's corrected word goes straight into the lane, so the
  latency is 18 cycles (19 in release 1.0).

The seven changed modules, the bench, the design file and a metal-only clock
round (`release/1.1/clock_eco.tcl`) are in `release/1.1/`, and `make` builds
release 1.1 by default. Run 022 rebuilt release 1.1 in an empty build folder
with `make route`, `make final` and `make signoff` in turn, at 8 threads on
cores 0-7. Up to the routed database every figure equals run 021's. The
clock round then moved one flop, which hung at the far end of a tree net and
missed the 150 ps clock-pin slew limit at typical in run 021 (152.07 ps),
onto a nearby leaf net of the same tree, and routed the two nets again with
no violation. The first `make signoff` failed only on the pending row of that
miss, which had nothing left under it; with the row removed, the second
passed every group, and the own checks, the hand-off views and the read-in
that it runs passed too. The figures below are from that run.

| Target (specification) | Limit | Release 1.1, run 022 | Release 1.0, run 019 | State (1.1) |
|---|---|---|---|---|
| Samples per cycle, four channels | 4.0 | 4.0 | 4.0 | met |
| Latency, completing sample to lane register | at most 24 cycles | 18, no spread | 19, no spread | met |
| Bit-exact against the reference model | all outputs | 12 of 12 runs, RTL and netlists | same | met |
| Port faults at a servo reset and the reject order | directed checks | pass (failed on 1.0) | not tested | met |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 28 / 20 | 28 / 20 | met |
| Line / branch coverage | 90% | 100% / 99.6% | 100% / 99.4% | met |
| Setup at slow corner (maximum RC), both clocks | WNS 0 | +0.415 ns; shift +19.01 ns | +0.388 ns; shift +16.53 ns | met |
| Recovery and removal, functional | met | met | met | met |
| Hold, functional and shift modes, all corners | met | +0.074 ns (fast, both modes) | +0.059 ns | met |
| SRAM clock pins early on the tree | early (plan) | 0.65 to 0.96 ns before the register mean (slow) | 0.65 to 0.91 ns | met |
| Static IR drop | 3% a rail | 0.15% (1.80 mV) at 159.1 mW | 0.16% at 162.1 mW | met |
| Slew, capacitance and fanout | Liberty and SDC limits | within the limits at every corner | same | met |
| Clock pin slew at typical | 150 ps | 132.81 ps | 130.9 ps | met |
| Routing and antennas | no violation | clean | clean | met |
| DRC (the kit's main deck) | no marker | none | none | met |
| LVS | clean | clean (the SRAMs as the kit's black boxes) | clean | met |
| Equivalence, RTL match, structure, power, grid, macros, constraints, crossings | pass | pass | pass | met |
| Stage balance (routed), every pipeline register | all stages within 0.8 ns | 0.794 ns (s1 +0.546, s6 +1.340), 11 stages | 0.457 ns over the prefixed stages only | met |
| Register fanout after placement | at most 20 loads | 20 | 20 | met |
| Utilization on the L core area | 54% +- 1 (final) | 53.9% | 54.1% | met |
| Scan chains | 8 within 10%, shift through every chain | 8 of 1,478 to 1,479 flops, 4 lockup latches, shift simulation clean | 8 of 1,496 to 1,497 flops, 5 lockup latches | met |
| Size | at most 1.5 x 64,000 logic cells | 63,819 | 63,971 | met |
| Outline (die area) | 5,080,000 to 5,081,500 um2 | 5,080,774 um2 | same | met |
| Record of figures | within tolerance of `runs/signoff.csv` | pass against run 022's record (`--record`, commit 319c2c8) | pass | met |

The stage figures are from the flow's own report on the final database
(`6_final_tbs.rpt`, the flow's extraction at maximum RC), read by
`scripts/checks/stage_balance.py` with release 1.1's stage table. The spread
of 0.794 ns meets the 0.8 ns target with little to spare. The drc group runs
the kit's main deck only (`decks.extra_rules = false`, as at a release of
over 10,000 cells).

Closed: release 1.0; release 1.1 (RTL, bench, stage-balance check, layout,
clock round, sign-off, own checks, hand-off views and read-in, run 022); the
size bar of the locked limits (`cells = 64000`), which sign-off's size check
allows 1.5 times; the interface, specification and integration notes on the
idle-counter tie, clocks after `fab_in_ready`, the late flag, the clock
ranges, the synchronizer stages outside the chains and the inbound FIFO over
a servo reset.

Open:

- CI's own time for the present test command. CI passed on commit 8ab39ee
  in 1773 s, and a clean-clone dry run of `.ci/run` at commit 659da36 with an
  empty HOME, on the otherwise idle machine, passed in 848 s (`make test`
  842 s).
- No bench run resets the servo side between the header and the payload
  words of a shape load (see the weaknesses below).
- Mutant survivors 4 and 6, the same as in release 1.0, are argued
  equivalent in the verification notes but not proved by a tool.

Known weaknesses, from the runs and not from a failing check:

- The inbound FIFO keeps a word accepted in the two or three fabric edges
  after a servo reset begins, because the fabric side learns of the reset
  only through synchronizers. Such a word is handled once the servo side runs
  again, so the port's own logic is never in reset when it accepts one, but
  the decoder behind it may be.
- No bench run resets the servo side between the header and the payload
  words of a shape load. The kept payload words are then dropped as unknown
  by the decoder's payload rule; this follows from reading the decoder.
- The global-route estimate of short nets is pessimistic, so the stage report
  at global route reads worse than the routed result (run 022: -0.277 ns at
  global route, +0.375 ns extracted before the ECO).
- The routed-database ECO sizes cells and swaps pins but does not buffer,
  and it does not look at clock-pin slew. Release 1.1's clock round moves
  only the flop that it names, found by run 021's sign-off; a flow change
  that builds another tree needs the list taken again from sign-off.
- The stage spread of 0.794 ns leaves 6 ps to the 0.8 ns target.
- The repair after global routing runs without buffering, because with it
  the repair strung 37 buffers into one path.

The planned size is the synthesized netlist at `TAPS = 9`, about 64,000
cells without buffers and ties (specification, Sizing), and the limits give
it as `cells = 64000`. The first estimate of about 31,500 placed standard
cells lies below every count that synthesis gave, because the kit has no
full-adder cell and its flip-flops are large.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of release 1.0, one module per file; top `tbs_top` |
| `release/1.1/` | release 1.1: the modules that differ from release 1.0 (`rtl/`), its bench, design file, flow configuration, stage table and the clock round on the routed database |
| `model/` | Python reference model and the generator of the bench vectors |
| `tb/`, `tests/cases/`, `tests/cases-1.1/` | self-checking testbench and its vectors of each release (generated by `make cases`) |
| `tests/formal/`, `tests/fourstate/`, `tests/interp/` | commit-wrap proof, four-state reset check and interpolation check |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS configuration by stage, floorplan generator, grid, scan, clone, report and hand-off scripts; `flow/readin/` the read-in trial |
| `scripts/checks/` | own checks on the databases: floorplan, fanout, stage balance, scan shift |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, verification, integration and design review |
| `runs/` | run table and records |

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD
flow scripts with OpenROAD and Yosys (with `read_slang`), the IHP SG13G2 PDK
under `$PDK_ROOT`, Verilator, Icarus Verilog, SymbiYosys with Yices, KLayout
and Python 3 with pytest. `.ci/run` installs the Debian and Python packages.

## Commands

Every target builds release 1.1 unless `RELEASE=1.0` is given. Both releases
use the same build folder, and the stamps of the flow's stages rebuild what a
change of release touches.

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's unit tests, the commit-wrap proof, the four-state reset
check, the interpolation check, the sign-off checks that need only the sources (lock, design, bench,
coverage, mutants), the flow through placement with its constraint checks, the
floorplan, scan and fanout checks on the placed database, and the sign-off's
early check on that database.

The parts run side by side in one `make -j` on disjoint cores of the 15-core
CI machine. The flow keeps its eight threads on cores 0-7 (`FLOW_CPUS`),
because a placement repeats exactly only at a fixed thread count, and every
other part is pinned to cores 8-14 (`CHECK_CPUS`). The sign-off command takes
its job count from the cores it is pinned to. Every part runs to its end even
when another fails, each target's output is printed in one piece when the
target ends, and the last line gives the verdict and the wall time. A failing
part makes `make test` exit non-zero. On another machine both core sets can be
given, for example `make test FLOW_CPUS=0-3 CHECK_CPUS=4-7`. The placed
database does not depend on them: with its eight threads on cores 13-14, the
flow wrote the same 3_place.odb (the same checksum) as on cores 0-7.

The flow to placement sets the length of the run. The other parts end while
it places, and the checks on the placed database then run side by side.

| Part | Cores | Time |
|---|---|---|
| Model unit tests | 8-14 | 2 s |
| Commit-wrap proof | 8-14 | 41 s |
| Four-state reset check | 8-14 | 1 s |
| Interpolation check | 8-14 | 14 s |
| Sign-off CI part (lock, design, bench, coverage, mutants) | 8-14 | about 5 min |
| Synthesis | 0-7 | 221 s |
| Floorplan | 0-7 | 34 s |
| Placement | 0-7 | 1005 s |
| Stage report and the three constraint sessions of `place-check` | 0-7 | 77 s (the flow view) |
| Floorplan and fanout checks on the placed database | 8-14 | 8 s |
| Early sign-off | 8-14 | about 70 s |

The flow's times are those of commit e43478c as `make test` runs it, taken on
cores 8-14 beside run 019, and the other
checks were timed alone on cores 13-14. The two sign-off runs use every core
they are given. On cores 13-14 the CI part took 847 s and the early run 144 s,
against about 185 s and 70 s on the whole machine in earlier CI runs, so the
table gives estimates for cores 8-14.

CI took 1565 s with the parts one after another (commit 99bde68) and 1849 s
side by side (commit 5181b43). The flow to placement sets that time, and
about 400 s of it went to the flow's own metric reports, which no check
reads. `make test` now skips them (`SKIP_REPORT_METRICS=1`, passed only by
the test target): on cores 8-14, beside a full run on cores 0-7, the flow
to placement then took 1305 s, with floorplan 27 s (was 104 s), resizing
552 s (752 s) and detailed placement 93 s (208 s), and every placement step
wrote the same database as run 019 (same checksums). A clean-clone dry run
of `.ci/run` at commit a9a6aaf with an empty HOME, on the idle 15-core
machine, passed in 1125 s (`make test` 1120 s, flow on cores 0-7, the rest
on 8-14), under the 20 minutes aimed at. An earlier dry run of commit
2d53c93 with every part on cores 8-14 took 1439 s. CI's own time for these
commits is not known yet. For release 1.1, a clean-clone dry run of commit
c1b03a1 with an empty HOME and every part on cores 8-14 (`FLOW_CPUS=8-14
CHECK_CPUS=8-14`, while run 021 routed on cores 0-7) passed in 1921 s.

Other targets: `make cases`, `make bench`, `make interp`, `make place`, `make cts`,
`make grt`, `make route`, `make final` (fill, or release 1.1's clock round, final report and GDS),
`make handoff` (GDS, LEF, Liberty of the functional and shift modes at the slow
and fast corners, netlist, scan chains, SPEF, SDC and the tables of the
integration notes), `make readin` (the chip owner's first read-in of the LEF and
Liberty: floorplan with the ADC keep-out, pins, TopMetal2 grid, global route and
STA of each model), `make readin-bad` (the read-in on two broken LEFs, which must
fail), `make signoff` (everything to GDS, the whole sign-off run, the own checks
on the final database, the hand-off views and the read-in).
