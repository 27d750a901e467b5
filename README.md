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

The picture is the final database of run 015a (the third pipeline cut on the
2760 um outline, after the routed-database ECO), drawn by
`make place-image IMAGE_STAGE=6_final` and reduced to 900 pixels with
ImageMagick.

## Status

The design is **not signed off**. Figures below name the run that gave them;
the run records in `runs/` give the commit of each.

Run 015a is the full pass of the present RTL, the third pipeline cut
(latency 19): placement, clock trees, global and detailed routing, the
routed-database ECO, fill, the final database, the GDS, the hand-off views,
the own checks and the whole sign-off in both modes at every corner, from
commit e202ddd (4c5fd27 for the ECO). Its sign-off leaves setup, shift-mode
hold, slew and load at some SRAM and capture pins, and the slew of two clock
pins open. The outline measured by that pass, and proposed for freezing, is a
die bounding box of 2760 x 1840.86 um (5,080,774 um2) with the notch from
(1380, 922.32), an L die area of 3,813,188 um2 and an L core area of
3,743,414 um2.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Samples per cycle, four channels | 4.0 | 4.0 | bench `workload`; sign-off, 015a | met |
| Latency, completing sample to lane register | at most 24 cycles | 19 in every run, no spread | bench; sign-off `goals`, 015a | met |
| Bit-exact against the reference model | all outputs | 12 of 12 runs, RTL and netlist | sign-off `bench`, `gatesim`, 015a | met |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 28 / 20 | sign-off `mutants`, 015a | met |
| Line / branch coverage | 90% | 100% / 99.4% | sign-off `coverage`, 015a | met |
| Setup at slow corner, clk_servo, routed | WNS 0 | -0.826 ns, 71 endpoints (channel 2's ratio divider, weak cells on long nets) | sign-off, 015a | open |
| Setup at slow corner, clk_fabric | WNS 0 | met | sign-off, 015a | met |
| Recovery and removal, functional | met | met | sign-off, 015a | met |
| Hold, functional mode, all corners | met | met (+0.045 ns at the fast corner) | sign-off, 015a | met |
| Hold, shift mode | met | -0.138 ns (fast), 12 endpoints; scan_out output hold -0.112 ns | sign-off, 015a | open |
| Stage balance (routed) | all stages within 0.8 ns of the worst | 0.922 ns (s18 -0.409 ns, the rest within 0.31 ns) | `stage_balance.py`, 015a | open |
| Register fanout after placement | at most 20 loads | 20 | `fanout.py`, 015a | met |
| Utilization on the L core area | 54% +- 1 (final) | 54.3% | `floorplan.py --final`, 015a | met |
| Scan chains | 8 within 10%, shift through every chain | 8 of 1,496 to 1,497 flops, 5 lockup latches, shift simulation clean | `floorplan.py`, `scan_shift.sh`, 015a | met |
| Static IR drop | 3% a rail | 0.15% VDD, 0.19% VSS at 164.7 mW | sign-off `ir`, 015a | met |
| Slew and capacitance | Liberty and SDC limits | 15 SRAM data inputs over slew, 30 capture register outputs over 300 fF | sign-off `electrical`, 015a | open |
| Clock pin slew at typical | 150 ps | 179 ps at 2 pins | sign-off `clocks`, 015a | open |
| Routing and antennas | no violation | clean | sign-off `routing`, `antenna`, 015a | met |
| DRC (the kit's main deck) | no marker | none | sign-off `drc`, 015a | met |
| LVS | clean | clean (the SRAMs as the kit's black boxes) | sign-off `lvs`, 015a | met |
| Equivalence, RTL match, structure, crossings, power, grid, macros, constraints | pass | pass | sign-off, 015a | met |

The drc group runs the kit's main deck only (`decks.extra_rules = false`, as
at a release of over 10,000 cells). On run 013c three of the extra decks
passed and two had not ended after an hour.

Closed: the function, throughput and fixed latency, mutants and coverage, the
crossings, fanout, utilization and scan targets, recovery and functional
hold, antennas, routing, DRC, LVS, IR drop, the outline for freezing, and the
hand-off views of run 015a. Open: setup on the routed database, shift-mode
hold at the scan ports and between the two clock trees, stage balance (held
back by the same nets as setup), slew at 15 SRAM inputs, load at 30 capture
register outputs, and the slew at two clock pins. Open items stand in
`signoff/pending` with their figures.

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
