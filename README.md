# Panpipe-ACQ

Panpipe-ACQ is the ISDB-T mode and TMCC acquisition engine of a terrestrial TV receiver chip. From the demodulator's time-domain samples and FFT bins it finds the transmission mode, guard ratio, symbol timing and fractional and integer frequency offsets, and then decodes the TMCC frame by frame and raises the emergency-alarm flag. It is one flat sky130hd block, `panpipe_acq`, of about 38,000 cells and seven 512 x 32 SRAMs. The core runs at 75 MHz from the receiver PLL in acquisition and from the 24 MHz crystal reference in standby, through a glitch-free clock switch inside the block.

<img src="doc/layout.png" alt="Repaired layout of the block" width="49%"> <img src="doc/test_top.png" alt="Routed test top with the PLL stand-in in the keep-out" width="49%">

The block's repaired layout (left, run 10, rebuilt byte for byte in runs 12 and 13) and the routed test top with the PLL stand-in in the keep-out (right, run 12).

This is **release 1.1**, commit f9e547a. It hands off the layout of release 1.0 (commit ee96e4c) unchanged, with views that a chip can use. The keep-out at the northeast corner is open on every layer in the abstract and in the GDS, a routed test top places a stand-in of the PLL there and times the block with its models and flat, and the integration notes give the budgets that the top must keep. `make signoff` from a clean checkout of f9e547a (run 12) rebuilds the release 1.0 layout byte for byte and ends in SIGNOFF PASS, with the project's own checks, the hand-off check and the test top passing, and `make signoff SIGNOFF_ARGS=--release` from another clean checkout of it (run 13) ends in SIGNOFF PASS with the release bars. Later commits change only the records and the documents. Nothing stands in the pending list. The hand-off views are built by `make handoff`, and the integration notes (`doc/integration.rst`) and the clock tree page (`doc/clock_tree.rst`) tell how to use them.

### Changes since release 1.0

- The abstract keeps no blockage or pin in the keep-out on any layer (`flow/views.tcl`), and the GDS leaves out the DEF's blockages and draws its outline as the die less the keep-out (`flow/gds.py`), so that the PLL can be placed and routed there. The kit's technology LEF has no overlap layer, so the abstract stays a rectangle, and the integration notes give the way to place a macro in it. Sign-off's DRC and LVS pass on the new GDS.
- The hand-off check fails where a blockage or pin of the abstract, or any shape of the GDS, reaches into the keep-out, and it failed on the release 1.0 views. Its placed test top with ideal clocks has given way to the routed one.
- `make handoff-budget` derives the window for the `clk_cfg` edge against the `clk_pll` edge at the block's pins and the bounds of `dem_slow_ack` and `core_rst_n`, because the register crossing is timed as synchronous and the models can't carry those bounds.
- `make test-top` lays out, routes and times a top around the hand-off views, with the block's models and flat, and `make signoff` ends with it.

## Targets and results

Every figure below is from run 10 on commit 2300b05 unless the row says otherwise. Run 12 rebuilt the same layout and recorded the same sign-off figures, and run 13 passed the release bars on it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cells | about 38,000 (limit 76,000) | 35,840 at synthesis, 35,828 logic cells in the final netlist | run 10, 2300b05 |
| Die area | goal at most 5,770,000 um2 (outline at RTL freeze) | 5,759,306 um2 | run 10, 2300b05 |
| Setup at ss, acquisition | sign-off, 13.333 ns | +0.942 ns routed, repaired and extracted | run 10, 2300b05 |
| Setup and hold in every mode and corner | sign-off | pass: worst hold +0.102 ns (shift, ff), monitor setup +3.449 ns, shift setup +9.506 ns at ss | run 10, 2300b05 |
| `clk_core` insertion from either pin | at most 3.5 ns (aim 3.35 ns) | 3.03 to 3.34 ns from `clk_pll`, 3.05 to 3.36 ns from `clk_ref` at ss; 1.90 and 1.30 ns at worst at tt and ff | clock report with sign-off's SPEF, run 10 |
| `clk_core` skew | at most 0.6 ns | 0.29 ns at ss, 0.22 at tt, 0.18 at ff | clock report, run 10 |
| `clk_cfg` against `clk_core` at the register crossing | within 0.6 ns | 0.20 ns at ss, 0.15 at tt, 0.12 at ff | clock report, run 10 |
| Clock-pin slew at typical | sign-off, 150 ps | 138.4 ps | run 10, 2300b05 |
| Starting utilization | 46% of the outline less the keep-out | 46.0% at the floorplan, 47.7% final | run 10, 2300b05 |
| Bins taken per waiting core cycle | at least 1.0 | 1.0 | bench `workload`, run 10 |
| Samples taken per waiting core cycle | at least 0.5 | 1.0 | bench `workload`, run 10 |
| TMCC fields after the frame's last bin | at most 290 core cycles | 207 | bench `workload`, run 10 |
| Switchover test | 20 switches each way in 40,000 cycles, no phase shorter than `clk_pll`'s, nothing lost | 22 each way in 16,349 cycles on the RTL and 16,357 on the final netlist, no short phase, nothing lost | `tests/switchover`, run 10 |
| No unknown control output after reset | all outputs | 92 of 92 on the RTL and on the final netlist | `tests/xcheck`, run 10 |
| Scan shift through every chain | all chains | 8 of 8, 13,513 flops | `tests/scan`, run 10 |
| Coverage | 90% of lines and branches | 97.3% and 96.1% | run 10, 2300b05 |
| Mutants caught | 85% of all, 70% in control logic | 30 of 30, and 19 of 20 in control logic; the survivor is proved equivalent at the ports | run 10, 2300b05; `make equivalence-notify` |
| Final netlist against the RTL | sign-off | sign-off's rtl check passes; the equivalence job proves every output and macro pin with registers free | run 10, 2300b05 |
| Static IR drop | at most 3% | 0.38% (6.92 mV) | run 10, 2300b05 |
| Power at tt, acquisition workload | reported | 116.7 mW, of which SRAMs 49.7 mW and clock 16.3 mW | run 10, 2300b05 |
| DRC, LVS, antennas, routing | sign-off | 0 DRC violations, LVS clean, no antenna or routing fault | run 10, 2300b05 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all built; pins as the interface page gives, SDC read clean, models within -44.6 to +6.0 ps of the flat block | `make handoff-check`, run 12 |
| Keep-out at the northeast corner | holds no cell, wire or grid of the block | no blockage or pin of the abstract and no shape of the GDS inside, but the nwell of the row-end cells, 0.19 um deep at the west edge | `make handoff-check`, run 12 |
| Routed test top | routed clean, setup and hold positive with the models and flat | no overflow, no router violation, no open net; worst setup +0.942 ns flat and +7.725 ns with the models, worst hold +0.108 ns flat and +0.183 ns with the models; models within -44.6 to +5.3 ps of flat at the block's pins | `make test-top`, run 12 |
| `clk_cfg` edge against `clk_pll` edge at the block's pins | inside the window of the integration notes (-0.39 to +0.64 ns at ss, -0.11 to +0.24 ns at ff) | +0.186 ns at ss, +0.015 ns at ff in the test top | `make handoff-budget`, `make test-top`, run 12 |

## Status

The RTL, the testbench and the reference models are complete at full size, and CI holds them (lock, design, bench, coverage and mutants, and the equivalence proof of the notify flag) together with the placed design (floorplan and scan targets, macros and supplies, equivalence with the RTL, constraints and taps).

**RTL freeze** is declared at commit 184d4eb. Its synthesized cell area is 0.5265 mm2 (35,878 cells), and with the seven SRAMs (1.9918 mm2) at 46% utilization the outline is W = 2.684 mm by H = 2.146 mm, a die area of 5.760 mm2 with a keep-out of 0.537 mm. The locked limits hold the die area to at most 5,770,000 um2 as a goal, and run 10 has 5,759,306 um2. Two RTL changes followed the freeze, each for a reason from the clock report that its commit names: the SRAMs' unused port-1 clock is held low (9f33291), and the switch merges its legs in a NOR gate and a clock inverter in place of an OR gate and a buffer (a96f5a2).

The first whole sign-off run (run 04) missed the `clk_core` insertion limit by about 1 ns, DRC on npc.2 and several hold, removal, antenna and slew items. Run 05 cleared the latter with a repair stage on the routed database, run 06 brought the insertion under 3.5 ns, and `make signoff` has run from a clean checkout to the signed-off layout since run 07. Run 09 took the insertion from 3.46 to 3.36 ns at worst with four-drive leg gates and a trunk of two clock inverters from each pin. `runs/` has the record of each run.

Closed in release 1.1:

- The keep-out is open in the abstract and in the GDS, and the hand-off check holds it so.
- A routed test top around the views meets setup and hold with the models and flat at ss and ff in both functional modes, with the models within the tolerance of the notes, and keeps the `clk_cfg` edge inside the window at both corners.
- The window for `clk_cfg` against `clk_pll` at the pins and the bounds of `dem_slow_ack` and `core_rst_n` are given as numbers in the integration notes and applied in the test top.

Closed in release 1.0:

- `clk_core` insertion is 3.34 ns from `clk_pll` and 3.36 ns from `clk_ref` at ss, with 141 ps left to the limit (run 09 and run 10). The aim of 3.35 ns is met from `clk_pll` and missed by 9 ps from `clk_ref`. The trials are in run 09.
- The switch controller's step mutant is caught by the `modes` run of the bench, which times a frozen search against the edges that the specification gives for the clock gates.
- The AXI notify flag stuck at 1 is proved equal to the original register port at its ports, under the start and core-reset rules of the interface page (`make equivalence-notify`, `tests/equivalence_notify`). The sign-off command's mutant check still counts it as a survivor in the control draw (19 of 20).
- The equivalence job proves the final netlist equal to the RTL with registers free (`make equivalence-final`, part of `make signoff`), the point `u_tmcc_decoder.u_majority_decoder.ring[0]` included, which sign-off's own comparison leaves to 20,000 random cycles.
- The hand-off views (`make handoff`) are built from the signed-off layout and read back by `make handoff-check`.

These points are known and open:

- The aim of 3.35 ns for the insertion from `clk_ref` is missed by 9 ps. The tree builder's result below the root moved by 0.07 ns between nearly equal netlists in run 09.
- Setup at ss in acquisition is +0.942 ns against +1.367 ns in run 08, on a guard-search CORDIC path that came out 0.3 ns longer after placement.
- The SRAMs have a typical view only, so their timing and power, and every timing model of the hand-off, are estimates with a 10% derate, and DRC treats them as black boxes.
- The nwell of the row-end cells reaches 0.19 um into the keep-out along its west edge, past the cells' outline. The layout is release 1.0's and was not to change, so the hand-off check allows this one case by name and the integration notes give the clearance. A new layout would end the rows one site short of the keep-out.
- The abstract can't describe the block's L outline, since the kit's technology LEF has no overlap layer. The layout tool's placement check then reports a macro in the keep-out as an overlap, which the notes show how to pass.
- The test top's extraction rules hold one corner, so its ss and ff parasitics are the same. The PLL stand-in has no timing arc, no DRC or LVS of the top was run, and its GDS was not merged. The port registers' outer ends are tied or left open, not brought to top ports: a trial with the 316 ends as ports left 17 spacing faults at the block's south pins and 98 antenna nets, and a flat hold of -0.083 ns, and was not pursued.
- Read under the block's instance in OpenSTA, the block's SPEF loses the coupling capacitors of its port nets. The test top's flat side grounds them at the port net's node, as the block alone counts them.
- The window's lower edge at ss is set by a scan lockup latch on `clk_cfg`, and the test top's `clk_cfg` driver and delay cells were chosen by trial on its own estimates.
- The proof of the notify flag starts from all registers at 0, and its core-reset rules rest on the specification's Resets section as well as the interface page.
- The testbenches and the proof's harness repeat the DUT's port declarations, and the test top's driver repeats the hand-off check's session runner and its per-pin timing loop (duplicates). They are left as they are.

A rule of the specification that the sign-off limits do not state: the limits give no port budget in the `shift` mode, so `signoff/panpipe_acq.toml` adds the tester's budget of a fifth of the shift period, which `constraints/shift.sdc` sets.

## Using the repository

You need the machine's `signoff` command, which is the project's sign-off and is not part of this repository, and the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, with the sky130A kit at `$PDK_ROOT` and OpenROAD-flow-scripts at `$FLOW_HOME`. Yosys with `sby` and KLayout's Python module serve the notify proof and the pictures. Every result is rebuilt from the committed files into `build/`.

The test command is:

```sh
make ci
```

It runs the sign-off command's lock, design, bench and mutants checks on the RTL and the notify proof, synthesizes the block, lays it out through placement and scan stitching, checks the floorplan and scan targets, checks macros and supplies of the placed design, proves the placed netlist equal to the RTL, and runs the early sign-off (constraints and taps) on the placed layout. `.ci/run` installs what it needs and calls it.

| Target | What it builds |
|---|---|
| `make synth` | the synthesized netlist |
| `make place` | floorplan, macros, pins, power grid, scan swap and placement |
| `make check-floorplan` | the floorplan and scan check |
| `make equivalence` | the placed netlist against the RTL |
| `make equivalence-notify` | the proof that the notify flag stuck at 1 changes nothing at the register port's ports |
| `make bench`, `make mutants`, `make early` | sign-off checks on the RTL and the placed layout |
| `make final` | the flow to the routed layout and its GDS (`build/flow/final.*`) |
| `make eco` | sign-off's slack and antenna checks on the routed layout, then the repair stage that reads them (`build/flow/eco.*`) |
| `make signoff` | everything above from a clean checkout, the whole sign-off run on the repaired layout, the project's own checks (scan, unknown outputs, switchover, final equivalence, clock report at each corner), the hand-off with its check, and the test top; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make handoff` | the hand-off views of the signed-off layout in `build/handoff`, with their manifest |
| `make handoff-check` | the integrator's check of the hand-off views |
| `make handoff-budget` | the window for `clk_cfg` against `clk_pll` at the pins and the bounds of `dem_slow_ack` and `core_rst_n` (`build/handoff_budget/budget.json`) |
| `make test-top`, `make test-top-picture` | the routed test top around the hand-off views with its timing, and `doc/test_top.png` |
| `make records` | the worst paths and the repair's cells of the sign-off run, as tables for a run record |
| `make layout-picture`, `make units-picture` | `doc/layout.png` and `doc/units_placement.png` from the repaired layout |

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the specification (clocking, units, memories, floorplan, power), the interface page, the integration notes, the clock tree page, the unit pages and the design review |
| `rtl/` | the SystemVerilog, one module per file |
| `model/` | the bit-exact reference models and the stimulus generators |
| `tb/` | the top-level testbench, which the sign-off command runs |
| `tests/` | unit benches, the switchover test, the unknown-output check, the scan shift simulation, the clock report, the notify proof, the hand-off check, the budgets and the routed test top of the hand-off, the run record tables, and the generated cases with the PLL stand-in |
| `constraints/` | the SDC of each mode, with the reason for every exception |
| `flow/` | the layout stages in OpenROAD's commands, the hand-off stage, the pictures and the floorplan check |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configuration, the locked limits and, while anything is open, the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
