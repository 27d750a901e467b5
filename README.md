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

The picture is the final database of run 016b2 (the third pipeline cut on the
2760 um outline, after the routed-database ECO), drawn by
`make place-image IMAGE_STAGE=6_final` and reduced to 900 pixels with
ImageMagick.

## Status

The sign-off of run 016b2 ends **SIGNOFF PASS** (30 groups passed, none
open, `signoff/pending` empty), and every own check passes. Figures below
name the run that gave them; the run records in `runs/` give the commit of
each.

Run 016b2 is the full pass of record of the present RTL, the third pipeline
cut (latency 19): placement, clock trees with the SRAM clock pins taken early,
global and detailed routing, the routed-database ECO in the functional and
shift views, fill, the final database, the GDS, the hand-off views, the own
checks and the whole sign-off in both modes at every corner. Its flow is that
of commit e9991b5 (the commits after it change records, docs and the stamp
handling of flow/rules.mk). The outline measured by these passes, and
proposed for freezing, is a die bounding box of 2760 x 1840.86 um
(5,080,774 um2) with the notch from (1380, 922.32), an L die area of
3,813,188 um2 and an L core area of 3,743,414 um2.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Samples per cycle, four channels | 4.0 | 4.0 | bench `workload`; sign-off, 016b2 | met |
| Latency, completing sample to lane register | at most 24 cycles | 19 in every run, no spread | bench; sign-off `goals`, 016b2 | met |
| Bit-exact against the reference model | all outputs | 12 of 12 runs, RTL and netlist | sign-off `bench`, `gatesim`, 016b2 | met |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 28 / 20 | sign-off `mutants`, 016b2 | met |
| Line / branch coverage | 90% | 100% / 99.4% | sign-off `coverage`, 016b2 | met |
| Setup at slow corner, both clocks, routed | WNS 0 | +0.223 ns worst over both clocks (maximum RC); shift mode +16.38 ns | sign-off, 016b2 | met |
| Recovery and removal, functional | met | met | sign-off, 016b2 | met |
| Hold, functional and shift modes, all corners | met | +0.030 ns (fast corner, both modes); scan_out output hold met | sign-off, 016b2 | met |
| SRAM clock pins early on the tree | early (plan) | 0.81 to 1.01 ns before the register mean | stage report, 016b2 | met |
| Stage balance (routed) | all stages within 0.8 ns of the worst | 0.586 ns (s1 +0.399, s7 +0.985 ns) | `stage_balance.py`, 016b2 | met |
| Register fanout after placement | at most 20 loads | 20 | `fanout.py`, 016b2 | met |
| Utilization on the L core area | 54% +- 1 (final) | 53.8% | `floorplan.py --final`, 016b2 | met |
| Scan chains | 8 within 10%, shift through every chain | 8 of 1,496 to 1,497 flops, 5 lockup latches, shift simulation clean | `floorplan.py`, `scan_shift.sh`, 016b2 | met |
| Static IR drop | 3% a rail | 0.11% VDD, 0.13% VSS at 161.0 mW | sign-off `ir`, 016b2 | met |
| Slew, capacitance and fanout | Liberty and SDC limits | within the limits at every corner | sign-off `electrical`, 016b2 | met |
| Clock pin slew at typical | 150 ps | 140.9 ps at most | sign-off `clocks`, 016b2 | met |
| Routing and antennas | no violation | clean | sign-off `routing`, `antenna`, 016b2 | met |
| DRC (the kit's main deck) | no marker | none (590 rules) | sign-off `drc`, 016b2 | met |
| LVS | clean | clean (the SRAMs as the kit's black boxes) | sign-off `lvs`, 016b2 | met |
| Equivalence, RTL match, structure, crossings, power, grid, macros, constraints | pass | pass | sign-off, 016b2 | met |

The drc group runs the kit's main deck only (`decks.extra_rules = false`, as
at a release of over 10,000 cells). On run 013c three of the extra decks
passed and two had not ended after an hour.

Closed: every target above, the outline for freezing, and the hand-off views
of run 016b2. Open: nothing on the pending list. Known weaknesses, from the
runs and not from a failing check:

- The routed-database ECO sizes cells and swaps pins but does not buffer:
  buffering and repair_design build their trees from the stored global
  routes and stopped with RSZ-0074 on runs 013c and 015a. Its estimate of the
  changed nets is optimistic (run 016b: +0.221 ns estimated, -0.037 ns
  extracted); run 016b2 met sign-off with the margin raised to 0.4 ns.
- The clock buffer move leaves in place the buffers whose sinks' centroid
  lies on an SRAM (14 on run 016b's tree); the clock pins behind them met
  the slew limit on 016b2.
- Hold at the fast corner ends at +0.030 ns, inside the flow's hold margin of
  0.05 ns.

The planned size is the synthesized netlist at `TAPS = 9`, about 64,000
cells without buffers and ties (specification, Sizing). The size limit
`cells = 128000` is twice that, and sign-off's size check counts 63,971
logic cells against it (run 016b2). The first estimate of about 31,500
placed standard cells lies below every count that synthesis gave, because the
kit has no full-adder cell and its flip-flops are large.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `tbs_top` |
| `model/` | Python reference model and the generator of the bench vectors |
| `tb/`, `tests/cases/` | self-checking testbench and its vectors (generated by `make cases`) |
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
| Synthesis | 0-7 | 188 s |
| Floorplan | 0-7 | 92 s |
| Placement | 0-7 | 777 s |
| Stage report and the three constraint sessions of `place-check` | 0-7 | 77 s (the flow view) |
| Floorplan and fanout checks on the placed database | 8-14 | 8 s |
| Early sign-off | 8-14 | about 70 s |

The flow's times are those of commit fb7ea74 on cores 0-7, and the other
checks were timed alone on cores 13-14. The two sign-off runs use every core
they are given. On cores 13-14 the CI part took 847 s and the early run 144 s,
against about 185 s and 70 s on the whole machine in earlier CI runs, so the
table gives estimates for cores 8-14.

CI took 1565 s with the parts one after another. Side by side, the estimate
for commit b11f1d5 is 1160 to 1180 s (19 to 20 minutes): about 1150 s for the
flow to placement and the checks after it, and the rest for the packages. This
is an estimate, since the run from a clean clone on all 15 cores has not been
made yet.

Other targets: `make cases`, `make bench`, `make interp`, `make place`, `make cts`,
`make grt`, `make route`, `make final` (fill, final report and GDS),
`make handoff` (GDS, LEF, Liberty of the functional and shift modes at the slow
and fast corners, netlist, scan chains, SPEF, SDC and the tables of the
integration notes), `make readin` (the chip owner's first read-in of the LEF and
Liberty: floorplan with the ADC keep-out, pins, TopMetal2 grid, global route and
STA of each model), `make readin-bad` (the read-in on two broken LEFs, which must
fail), `make signoff` (everything to GDS, the whole sign-off run, the own checks
on the final database, the hand-off views and the read-in).
