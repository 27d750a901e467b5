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

The picture is the final database of run 013c (the second pipeline cut on the
2800 um outline, after the routed-database ECO), drawn by
`make place-image IMAGE_STAGE=6_final` and reduced to 900 pixels with
ImageMagick.

## Status

The design is **not signed off**. Figures below name the run that gave them;
the run records in `runs/` give the commit of each.

The first full pass is run 013c: the second pipeline cut (latency 24) at
commit 3beec42, with the sign-off configuration of commit 921f509, through
placement, clock trees, global and detailed routing, the routed-database ECO,
fill, the final database, the GDS, the hand-off views and the whole sign-off
in both modes. The present RTL is the third pipeline cut (latency 19), merged
after that pass. It went through CI from a clean clone (run 014f, commit
879c16e, and again at 12b5c29) and is placed only; its full pass comes next, on an outline measured
again for its smaller area. The outline of the second cut is a die bounding
box of 2799.84 x 1867.32 um (5,228,197 um2) with an L die area of 3,921,372
um2. It is not frozen yet.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Samples per cycle, four channels | 4.0 | 4.0 | bench `workload` | met |
| Latency, completing sample to lane register | at most 24 cycles | 19 in every run, no spread (24 on the second cut) | bench, all runs | met |
| Bit-exact against the reference model | all outputs | 12 of 12 runs | bench; sign-off `bench`, `gatesim` (013c) | met |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 28 / 20 on the third cut (27 / 20 on the second) | sign-off `mutants` on 6abf667, passed again in CI run 014f; 013c | met |
| Line / branch coverage | 90% | 100% / 99.4% | sign-off `coverage` on 6abf667, passed again in CI run 014f | met |
| Setup at slow corner, clk_servo, routed | WNS 0 | -0.761 ns, 127 endpoints (filter stage after the tree) | sign-off, 013c | open |
| Recovery at slow corner, functional | met | -0.303 ns, 48 endpoints of the servo reset | sign-off, 013c | open |
| Setup at slow corner, clk_fabric | WNS 0 | -0.113 ns (response lane into the output register; +0.47 ns on the flow's nominal extraction) | sign-off, 013c | open |
| Hold, functional mode, all corners | met | met | sign-off, 013c | met |
| Hold, shift mode | met | -0.933 ns (slow), 69 endpoints between the two trees and at scan ports; scan_out output hold -0.125 ns | sign-off, 013c | open |
| Stage balance (routed) | all stages within 0.8 ns of the worst | 4.043 ns on the second cut (013c); 0.402 ns placed on the third cut (014f) | `stage_balance.py` | open |
| Register fanout after placement | at most 20 loads | 20 | 013c, 014f | met |
| Utilization on the L core area | 54% +- 1 (final) | 54.1% on the final database of the second cut; the third cut places at 48.1% | `floorplan.py --final`, 013c; 014f | met on 013c |
| Scan chains | 8 within 10%, shift through every chain | 8 of 1,621 to 1,622 flops, 4 lockup latches, shift simulation clean | 013c (`scan_shift.sh`) | met |
| Static IR drop | 3% a rail | 0.14% VDD, 0.44% VSS at 174 mW | sign-off `ir`, 013c | met |
| Slew and capacitance | Liberty and SDC limits | 48 SRAM input pins over slew, 61 SRAM outputs over 64 fF | sign-off `electrical`, 013c | open |
| Routing and antennas | no violation | router clean; 9 antenna nets | sign-off `routing`, `antenna`, 013c | open (antennas) |
| Equivalence, RTL match, structure, crossings, power, grid, macros, constraints | pass | pass (power 174 mW on the workload) | sign-off, 013c | met |
| LVS | clean | clean (the SRAMs as the kit's black boxes) | sign-off `lvs`, 013c | met |
| DRC | clean | no result: the kit's decks were still running when this was written | sign-off `drc`, 013c | open |

Closed: the function (bit-exact bench, throughput, fixed latency of 19 cycles
on the present RTL), mutants and coverage, the crossing list, the fanout
target, global routes without overflow, a routed, streamed database of the
second cut, the outline for the second cut (54.1% of the L core on the final
database), LVS, IR drop and the hand-off views of run 013c. Open: setup on the
routed database, the shift-mode hold of scan ports and of paths between the two
clock trees, slew and capacitance at SRAM pins, antennas after the ECO, stage
balance on a routed third cut, the third cut's full pass and the outline to
freeze with it, and the SRAM clock pins early on the tree. Open items stand in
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
