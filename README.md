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

The picture is the final database of run 019 (clean `make signoff` of
commit 5181b43), drawn by `make place-image IMAGE_STAGE=6_final` and
reduced to 900 pixels with ImageMagick.

## Status

**Signed off.** Run 019 is the pass of record: one `make signoff` from a
clean clone of commit 5181b43 in an empty build folder, at the flow's 8
threads on cores 0-7, in 204 minutes. It ran synthesis, placement with scan,
clock trees with the SRAM clock pins taken early, global and detailed
routing, the routed-database ECO in both modes, the GDS, the whole sign-off,
the own checks, the hand-off views and the read-in trial, and every one
passed:

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tbs: 31 passed; not applicable: frozen, rebuilt, levels

Run 019 repeated run 018 (commit 4430f4c, the same flow, on cores 8-14)
database for database, with the same checksums from synthesis to the filled
database and the same sign-off figures. `signoff run --record` on run 019's
database ended SIGNOFF PASS and wrote `runs/signoff.csv` with the same
content as run 018's record (commit 278b664), so the committed record is
run 019's as well.

**Release 1.0** is cut from run 019. `signoff run signoff/tbs.toml --release`
on its database, with the committed record, ended SIGNOFF PASS (31 groups
passed, the record among them, nothing open). Its hand-off views (GDS,
LEF, Liberty of both modes at the slow and fast corners, netlist, chains,
SPEF, SDC) are built from run 019's final database by `make handoff` of
commit c97f2b1, which writes the timing models with ideal input drivers
(the views that run 019's own `make signoff` built still carried the SDC's
input driver, see Known weaknesses). The read-in trial passed on both sets.
The views are not committed. To rebuild: `make signoff` from a clean
checkout, which ends with `make handoff` and `make readin`.

| Target (specification) | Limit | Run 019 (and 018) | Run 017 | State |
|---|---|---|---|---|
| Samples per cycle, four channels | 4.0 | 4.0 | 4.0 | met |
| Latency, completing sample to lane register | at most 24 cycles | 19, no spread | 19 | met |
| Bit-exact against the reference model | all outputs | 12 of 12 runs, RTL and netlist | same | met |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 28 / 20 | 28 / 20 | met |
| Line / branch coverage | 90% | 100% / 99.4% | same | met |
| Setup at slow corner (maximum RC), both clocks | WNS 0 | +0.388 ns; shift +16.53 ns | +0.223 ns; shift +16.38 ns | met |
| Recovery and removal, functional | met | met | met | met |
| Hold, functional and shift modes, all corners | met | +0.059 ns (fast, both modes) | +0.030 ns | met |
| SRAM clock pins early on the tree | early (plan) | 0.75 to 1.00 ns before the register mean | 0.81 to 1.01 ns | met |
| Stage balance (routed) | all stages within 0.8 ns | 0.457 ns (s5 +0.503, s6 +0.960) | 0.586 ns | met |
| Register fanout after placement | at most 20 loads | 20 | 20 | met |
| Utilization on the L core area | 54% +- 1 (final) | 54.1% | 53.8% | met |
| Scan chains | 8 within 10%, shift through every chain | 8 of 1,496 to 1,497 flops, 5 lockup latches, shift simulation clean | same | met |
| Static IR drop | 3% a rail | 0.16% (1.92 mV) at 162.1 mW | 0.13% at 161.0 mW | met |
| Slew, capacitance and fanout | Liberty and SDC limits | within the limits at every corner | same | met |
| Clock pin slew at typical | 150 ps | 130.9 ps | 140.9 ps | met |
| Routing and antennas | no violation | clean | clean | met |
| DRC (the kit's main deck) | no marker | none | none | met |
| LVS | clean | clean (the SRAMs as the kit's black boxes) | clean | met |
| Outline (die area) | 5,080,000 to 5,081,500 um2 | 5,080,774 um2 | same | met |
| Equivalence, RTL match, structure, crossings, power, grid, macros, constraints | pass | pass | pass | met |
| Record of figures | within tolerance of `runs/signoff.csv` | pass against run 018's record | pass | met |

The drc group runs the kit's main deck only (`decks.extra_rules = false`, as
at a release of over 10,000 cells). On run 013c three of the extra decks
passed and two had not ended after an hour.

Closed: every target above in run 019, the frozen outline, the hand-off
views with the read-in trial, the integration notes, and release 1.0.
Open:

- CI's own time for the present test command: CI took 1849 s for commit
  5181b43, and a clean-clone dry run of commit a9a6aaf on this 15-core
  machine passed in 1125 s (see Commands).

Known weaknesses, from the runs and not from a failing check:

- The timing models built before commit 881b8c6 kept the SDC's
  `sg13g2_buf_4` driver on every input, clock pins included, because
  `set_drive 0` does not take a driving cell off a port in OpenSTA. That
  made the register arrivals 0.12 ns (`clk_servo`) and 0.23 ns
  (`clk_fabric`) late at the slow corner and hid 0.03 ns of port hold at the
  read-in. The views are now written without the driver, and a model session
  fails if any input keeps a transition. Release 1.0's first build, from run
  018, had the old views.
- The global-route estimate of short nets is pessimistic (about twice the
  wire capacitance under 5 fF), so the stage report at global route reads
  the filter stage about 0.5 ns worse than the routed result (run 018's
  flow: -0.264 ns at global route, +0.183 ns extracted before the ECO).
- The routed-database ECO sizes cells and swaps pins but does not buffer
  (RSZ-0074 on runs 013c and 015a). Runs 018 and 019 needed 3 resized cells
  and 3 hold buffers there, and the estimate was within 0.011 ns of the
  extracted result.
- The hold rounds of the ECO stop at +0.074 ns estimated, short of their
  0.1 ns margin, on the servo reset synchronizer's second stage.
- The repair after global routing runs without buffering, because with it
  the repair strung 37 buffers into one path.

The planned size is the synthesized netlist at `TAPS = 9`, about 64,000
cells without buffers and ties (specification, Sizing). The size limit
`cells = 128000` is twice that, and sign-off's size check counts 63,971
logic cells against it (runs 017, 018 and 019). The first estimate of about
31,500 placed standard cells lies below every count that synthesis gave,
because the kit has no full-adder cell and its flip-flops are large.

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
commits is not known yet.

Other targets: `make cases`, `make bench`, `make interp`, `make place`, `make cts`,
`make grt`, `make route`, `make final` (fill, final report and GDS),
`make handoff` (GDS, LEF, Liberty of the functional and shift modes at the slow
and fast corners, netlist, scan chains, SPEF, SDC and the tables of the
integration notes), `make readin` (the chip owner's first read-in of the LEF and
Liberty: floorplan with the ADC keep-out, pins, TopMetal2 grid, global route and
STA of each model), `make readin-bad` (the read-in on two broken LEFs, which must
fail), `make signoff` (everything to GDS, the whole sign-off run, the own checks
on the final database, the hand-off views and the read-in).
