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

The picture is the final database of run 015c (the third pipeline cut on the
2760 um outline with timing-driven placement, after the routed-database ECO),
drawn by `make place-image IMAGE_STAGE=6_final` and reduced to 900 pixels
with ImageMagick.

## Status

The design is **not signed off**. Figures below name the run that gave them;
the run records in `runs/` give the commit of each.

Run 015c is the full pass of record of the present RTL, the third pipeline cut
(latency 19): placement, clock trees, global and detailed routing, the
routed-database ECO, fill, the final database, the GDS, the hand-off views,
the own checks and the whole sign-off in both modes at every corner. Its flow
is that of commit 3dd5ce4. Its sign-off ends SIGNOFF OPEN, with 27 groups
passed and every miss on the pending list: one setup endpoint at
-0.037 ns, shift-mode hold at the scan ports, slew and load at a few SRAM and
capture pins, and one clock pin's slew. Of the own checks, stage balance is
open. Run 015a, the
same flow without timing-driven placement, missed setup by 0.826 ns. The
outline measured by these passes, and proposed for freezing, is a die
bounding box of 2760 x 1840.86 um (5,080,774 um2) with the notch from
(1380, 922.32), an L die area of 3,813,188 um2 and an L core area of
3,743,414 um2.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Samples per cycle, four channels | 4.0 | 4.0 | bench `workload`; sign-off, 015c | met |
| Latency, completing sample to lane register | at most 24 cycles | 19 in every run, no spread | bench; sign-off `goals`, 015c | met |
| Bit-exact against the reference model | all outputs | 12 of 12 runs, RTL and netlist | sign-off `bench`, `gatesim`, 015c | met |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 28 / 20 | sign-off `mutants`, 015c | met |
| Line / branch coverage | 90% | 100% / 99.4% | sign-off `coverage`, 015c | met |
| Setup at slow corner, clk_servo, routed | WNS 0 | -0.037 ns at 1 endpoint (channel 3's filter) | sign-off, 015c | open |
| Setup at slow corner, clk_fabric | WNS 0 | met | sign-off, 015c | met |
| Recovery and removal, functional | met | met | sign-off, 015c | met |
| Hold, functional mode, all corners | met | met | sign-off, 015c | met |
| Hold, shift mode | met | -0.161 ns (fast), 5 endpoints at scan inputs; scan_out output hold -0.128 ns | sign-off, 015c | open |
| Stage balance (routed) | all stages within 0.8 ns of the worst | 0.838 ns (s1 +0.173, s7 +1.011 ns) | `stage_balance.py`, 015c | open |
| Register fanout after placement | at most 20 loads | 20 | `fanout.py`, 015c | met |
| Utilization on the L core area | 54% +- 1 (final) | 53.9% | `floorplan.py --final`, 015c | met |
| Scan chains | 8 within 10%, shift through every chain | 8 of 1,496 to 1,497 flops, 5 lockup latches, shift simulation clean | `floorplan.py`, `scan_shift.sh`, 015c | met |
| Static IR drop | 3% a rail | 0.14% VDD, 0.14% VSS at 160.5 mW | sign-off `ir`, 015c | met |
| Slew and capacitance | Liberty and SDC limits | 5 SRAM data inputs over slew, 14 capture register outputs over 300 fF | sign-off `electrical`, 015c | open |
| Clock pin slew at typical | 150 ps | 163 ps at 1 pin | sign-off `clocks`, 015c | open |
| Routing and antennas | no violation | clean | sign-off `routing`, `antenna`, 015c | met |
| DRC (the kit's main deck) | no marker | none (590 rules) | sign-off `drc`, 015c | met |
| LVS | clean | clean (the SRAMs as the kit's black boxes) | sign-off `lvs`, 015c | met |
| Equivalence, RTL match, structure, crossings, power, grid, macros, constraints | pass | pass | sign-off, 015c | met |

The drc group runs the kit's main deck only (`decks.extra_rules = false`, as
at a release of over 10,000 cells). On run 013c three of the extra decks
passed and two had not ended after an hour.

Closed: the function, throughput and fixed latency, mutants and coverage, the
crossings, fanout, utilization and scan targets, recovery and functional
hold, clk_fabric, antennas, routing, DRC, LVS, IR drop, the outline for
freezing, and the hand-off views of run 015c. Open: one setup endpoint,
shift-mode hold at the scan inputs and outputs, stage balance, slew at 5 SRAM
inputs, load at 14 capture register outputs, and the slew at one clock pin.
Open items stand in `signoff/pending` with their figures. The SRAM clock pins
are not yet taken early on the tree as the plan asks: the tree builder
balances its macro tree to the registers, and they arrive 0.26 to 0.38 ns
after the registers' mean (run 015a's tree).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `tbs_top` |
| `model/` | Python reference model and the generator of the bench vectors |
| `tb/`, `tests/cases/` | self-checking testbench and its vectors (generated by `make cases`) |
| `tests/formal/`, `tests/fourstate/`, `tests/interp/` | commit-wrap proof, four-state reset check and interpolation check |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS configuration by stage, floorplan generator, grid, scan, clone, report and hand-off scripts |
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

Other targets: `make cases`, `make bench`, `make interp`, `make place`, `make cts`,
`make grt`, `make route`, `make final` (fill, final report and GDS),
`make handoff` (GDS, LEF, Liberty at the slow and fast corners, netlist, scan
chains, SPEF, SDC), `make signoff` (everything to GDS, the whole sign-off run
and the own checks on the final database).
