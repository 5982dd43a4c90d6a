# Panpipe-ACQ

Panpipe-ACQ is the ISDB-T mode and TMCC acquisition engine of a terrestrial TV receiver chip. From the demodulator's time-domain samples and FFT bins it finds the transmission mode, guard ratio, symbol timing and fractional and integer frequency offsets, and then decodes the TMCC frame by frame and raises the emergency-alarm flag. It is one flat sky130hd block, `panpipe_acq`, of about 38,000 cells and seven 512 x 32 SRAMs. The core runs at 75 MHz from the receiver PLL in acquisition and from the 24 MHz crystal reference in standby, through a glitch-free clock switch inside the block.

<img src="doc/layout.png" alt="Repaired layout of revision B" width="49%"> <img src="doc/units_placement.png" alt="Placement of the units" width="49%">

The repaired layout of release 1.3 (left) and the placement of its units (right), both from run 17.

This is **release 1.3**, commit 734b372, revision B of the block. The alarm-seen flag `FLAGS[2]`, which release 1.2 made in metal on a frozen base, is now in the sources, and the block is laid out again from them on the outline of the RTL freeze. The testbench has a `standby` run, and the block's power in standby is signed off with a configuration of its own. `make signoff` from a clean checkout of 2085d4b (run 17) built the one layout and ended in SIGNOFF PASS with both configurations, `panpipe_acq` and `panpipe_acq_standby`, in every mode and corner, with the project's own checks, the hand-off views with their check, the budgets and the routed test top passing. `signoff run --release` with each configuration on a clean checkout of 734b372, which adds run 17's recorded figures, ended in SIGNOFF PASS for both (run 18: 30 passed and 29 passed, record 21 of 21 in each). Later commits change only the records and the documents.

Release 1.2's base and its alarm-seen change are built and signed off from their release commit, de42899, with `make signoff`.

### Changes since release 1.2

- The alarm-seen flag is in the RTL, the specification, the interface page, the register file's unit page, the model and the testbench, exactly as release 1.2's patched copy had them, and its register is an ordinary scan flip-flop of the new layout. Its four planted faults (clear wins, strobe ignored, reset lost, clear ignored) are in the block's configuration, with patches of the sources.
- Release 1.2's change (its patch, spare-cell operations, design file, base digest and configuration) left the sources. The stages that any metal-only change reuses stay in `eco/change.mk`, which make reads only when a change is named; `eco/README.rst` lists what a change names.
- The testbench has the `standby` run: the host sets up TMCC and moves the core to `clk_ref`, `clk_pll` and `clk_cfg` stop, and the demodulator presents bins and samples at the standby rate for 1.008 ms between `FIGURE standby_from_ns` and `FIGURE standby_to_ns`. The `alarm_seen` run's checks run on two frames added to the workload, which takes 13 ms off the 61 ms that the sign-off set simulated, and the block's configuration takes the acquisition power up to `FIGURE acquisition_to_ns`, ahead of those frames. The bench's cost per simulation step was cut to about a third of its triggers and a fifth of its wait lists. Together they took nearly 40% off the set's time, which is still over 40 s.
- `signoff/panpipe_acq_standby.toml` signs off the same layout with the standby limits, which judge power and static drop in `monitor` over that window with SRAM power from the Liberty and the activity alone. `make standby-power` breaks the figure down by unit and by class.
- The ungated `clk_core` tree and the spare branch grow from a clock inverter below the switch, with a delay beside the root chosen so that the ungated tree's latest sink comes just ahead of the gated trees. The tree builder had put an inverter of fanout one into the far west branch, three stages before its first fork. The latest insertion went from 3.47 ns (release 1.2) to 3.420 ns, and the skew at ss from 0.42 to 0.33 ns. Attempts on the clock wires' widths and spacing and on the far-west sinks' place did worse, and run 17's record gives each.
- The floorplan holds the outline of the RTL freeze in its settings, since the chip's floorplan has taken it; sized from the folded RTL's area it would have grown by two sites and one row.
- The clock report traces the latest sink's path by part (pin to leg gate, switch, each level of the tree, wire).
- The spare-cell plan is unchanged, and its clusters were recomputed for the new netlist: 35 clusters, 552 cells, 62 flip-flops on the spare branch.

## Targets and results

The figures are from run 17 on commit 2085d4b, with the block's configuration unless the row names the standby configuration. The release bars of run 18 passed on both configurations.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cells | about 38,000 (limit 76,000) | 36,153 at synthesis, 36,141 logic cells; 46,308 placed with the 552 spare cells and the repair's | run 17 |
| Die area | goal at most 5,770,000 um2 (outline at RTL freeze) | 5,759,306 um2, the freeze's outline | run 17 |
| Setup at ss, acquisition | sign-off, 13.333 ns | +1.232 ns (`dem_slow_ack` into its synchronizer); register to register +1.271 ns | run 17 |
| Setup and hold in every mode and corner | sign-off | pass: monitor setup +3.279 ns and shift setup +9.761 ns at ss; hold +0.098 ns in acquisition, +0.105 ns in monitor and +0.101 ns in shift at ff | run 17 |
| `clk_core` insertion from either pin | at most 3.5 ns, aim 3.35 ns, never worse than release 1.2's 3.47 ns | 3.037 to 3.384 ns from `clk_pll`, 3.073 to 3.420 ns from `clk_ref` at ss; 1.913 and 1.299 ns at worst at tt and ff; spare flip-flops at 3.16 to 3.40 ns. The aim is missed (pending) | clock report with sign-off's SPEF, run 17 |
| `clk_core` skew | at most 0.6 ns | 0.331 ns at ss, 0.175 at tt, 0.118 at ff | clock report, run 17 |
| `clk_cfg` against `clk_core` at the register crossing | within 0.6 ns | 0.171 ns at ss, 0.081 at tt, 0.043 at ff | clock report, run 17 |
| Clock-pin slew at typical | sign-off, 150 ps | 131.5 ps | run 17 |
| Starting utilization | 46% of the outline less the keep-out | 46.06% at the floorplan, 47.8% final | run 17 |
| Bins taken per waiting core cycle | at least 1.0 | 1.0 | bench `workload`, run 17 |
| Samples taken per waiting core cycle | at least 0.5 | 1.0 | bench `workload`, run 17 |
| TMCC fields after the frame's last bin | at most 290 core cycles | 207 | bench `workload`, run 17 |
| Sign-off set of bench runs | under 40 s together | 66 s and 70 s in the two configurations' bench checks (missed; the testbench's notes give three attempts) | run 17 |
| Switchover test | 20 switches each way in 40,000 cycles, no phase shorter than `clk_pll`'s, nothing lost | 22 each way on the RTL and the final netlist, no short phase, nothing lost | `tests/switchover`, run 17 |
| No unknown control output after reset | all outputs | 92 of 92 on the RTL and on the final netlist | `tests/xcheck`, run 17 |
| Scan shift through every chain | all chains | 8 of 8; every flip-flop but the 62 unused spare flip-flops | `tests/scan`, run 17 |
| Coverage | 90% of lines and branches | 97.4% and 96.2% | run 17 |
| Mutants caught | 85% of all, 70% in control logic | 30 of 30, and 19 of 20 in control logic; the survivor is proved equivalent at the ports | run 17; `make equivalence-notify` |
| Planted faults of the alarm-seen flag | each caught | 4 of 4 fail the workload run (clear wins, strobe ignored, reset lost, clear ignored) | block's configuration, run 17 |
| Final netlist against the RTL | sign-off | sign-off's rtl and equivalence checks pass; the equivalence job proves every output and macro pin with registers free | run 17 |
| Static IR drop | at most 3% | 0.38% (6.90 mV) in acquisition; 0.04% (0.77 mV) in standby | run 17, both configurations |
| Power at tt, acquisition workload | reported | 117.8 mW, of which SRAMs 49.6 mW and clock 17.2 mW | run 17 |
| Power at tt, standby | signed off in `monitor` | 11.10 mW over the `standby` window, of which SRAMs 3.44 mW, clock network 2.42 mW, leakage 0.125 mW (0.493 mW at ss) | standby configuration and `make standby-power`, run 17 |
| DRC, LVS, antennas, routing | sign-off | 0 DRC violations, LVS clean, no antenna or routing fault | run 17 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built from the layout; pins as the interface page gives, models within -75.1 to +4.8 ps of the flat block and their clock insertion within 3.3 ps | `make handoff-check`, run 17 |
| Keep-out at the northeast corner | holds no cell, wire or grid of the block | no blockage or pin of the abstract and no shape of the GDS inside | `make handoff-check`, run 17 |
| Routed test top | routed clean, setup and hold positive with the models and flat | no overflow, router violation, antenna net or open net; worst setup +1.271 ns flat and +7.879 ns with the models, worst hold +0.093 ns flat and +0.183 ns with the models; models within -75.6 to +8.1 ps of flat at the block's pins | `make test-top`, run 17 |
| `clk_cfg` edge against `clk_pll` edge at the block's pins | inside the window of the integration notes (-0.61 to +0.42 ns at ss, -0.15 to +0.18 ns at ff) | +0.011 ns at ss, -0.053 ns at ff in the test top | `make test-top`, run 17 |

## Status

The RTL, the testbench and the reference models are complete at full size, and CI holds them (lock, design, bench, coverage and mutants, and the equivalence proof of the notify flag) together with the placed design (floorplan and scan targets, macros and supplies, equivalence with the RTL, constraints and taps).

**RTL freeze** is declared at commit 184d4eb, with a synthesized cell area of 0.5265 mm2 (35,878 cells) and the outline W = 2.684 mm by H = 2.146 mm, a die area of 5.760 mm2 with a keep-out of 0.537 mm. Revision B keeps that outline. Since the freeze, the RTL has changed by the SRAMs' unused port-1 clock held low (9f33291), the switch's NOR merge and clock inverter (a96f5a2), and the alarm-seen flag (4ada9ab).

`runs/` has the record of each run. Releases 1.0 (run 10), 1.1 (run 12) and 1.2 (runs 15 and 16) signed off the earlier layouts.

Closed in release 1.3:

- The alarm-seen flag is in the sources and the new layout, and the block's configuration catches its four planted faults.
- The `standby` run is in the bench, and standby power is signed off in `monitor` and broken down by unit and by class.
- The latest `clk_core` insertion from either pin is 3.420 ns at ss, inside release 1.2's 3.47 ns.

These points are known and open:

- The aim of 3.35 ns for the `clk_core` insertion is missed by 34 ps from `clk_pll` and 70 ps from `clk_ref` (3.384 and 3.420 ns at ss), and stands in `signoff/pending` as the project's own row. The latest sinks are frequency search registers at the end of their gated tree, where the clock gate (0.50 ns) and a polarity inverter of fanout one (0.16 ns) come before five levels of `clkinv_16`. Rebuilt from an inverter, that tree came out as deep, and its leaf slew at tt (0.140 ns against 0.150 ns) leaves no room for fewer, heavier levels. Run 17's record gives the three attempts on the tree's structure and what each gave.
- The sign-off set of runs takes 66 s and 70 s in the bench checks of the two configurations (run 17), over its 40 s. Three attempts were made with every check kept (fewer triggers and wait lists, the alarm-seen run folded into the workload, and a profile of the workload); the first two are in the bench. The limit is the workload's six TMCC frame periods, 39 ms of simulated time, in which the design's own evaluation and the clock edges take over 90% of the time (the testbench's notes, Time of the sign-off set).
- Setup at ss is lower than release 1.2's, +1.232 against +1.279 ns in acquisition and +3.279 against +3.599 ns in monitor, on `dem_slow_ack` into its synchronizer, which stands 1.22 mm from its pin and carries the shift-mode hold delay ahead of its first stage. Shift setup fell by 123 ps and acquisition hold by 12 ps, to +0.098 ns at ff. Run 17's record gives the cause of each.
- The standby window stays in the TMCC decoder's search for frame sync, because sync needs two sync words a frame apart, and a frame lasts 51 ms at the standby rate. Standby power therefore leaves out the symbol index of frame sync and the majority-logic decode, which runs once a frame.
- In standby, parts that do no work still draw power (run 17, `make standby-power`): the SRAMs' clock edges with no access, 3.17 mW of the 11.10 mW (P1 to P3 are clocked at 24 MHz and never selected, P0 and C are selected on 17% and 4% of edges), the sample FIFO, 0.27 mW, written for the gated guard search, and the spare cells' clock branch, 0.31 mW, with the spare cells, 0.07 mW. The gated searches draw 0.05 mW, nearly all leakage. The SRAMs' share is what their Liberty charges for every clock edge, selected or not, and the requirements' 5 mW at 75 MHz for each access would give 0.34 mW for the same accesses. These are the aims of the next release.
- The power check's clock items in the standby configuration judge `clk_pll` and `clk_cfg` over the whole `standby` run, in which both run before and after the window.
- The stages of a metal-only change (`eco/change.mk`) have not been run since release 1.2's change left the sources, because no change is named.
- The SRAMs have a typical view only, so their timing and power, and every timing model of the hand-off, are estimates with a 10% derate, and DRC treats them as black boxes.
- The abstract can't describe the block's L outline, since the kit's technology LEF has no overlap layer. The layout tool's placement check then reports a macro in the keep-out as an overlap, which the integration notes show how to pass.
- The test top's extraction rules hold one corner, so its ss and ff parasitics are the same. The PLL stand-in has no timing arc, no DRC or LVS of the top was run, and its GDS was not merged. The port registers' outer ends are tied or left open, not brought to top ports.
- Read under the block's instance in OpenSTA, the block's SPEF loses the coupling capacitors of its port nets. The test top's flat side grounds them at the port net's node, as the block alone counts them.
- The proof of the notify flag starts from all registers at 0, and its core-reset rules rest on the specification's Resets section as well as the interface page.
- Sign-off's structure check finds nothing to list for the spare cells, since their inputs are tied and their outputs open. The project's scan check lists the unused spare flip-flops with their reason instead.
- Repeated code that is left as it is: the testbenches and the proof's harness repeat the DUT's port declarations, the output checker's estimate and TMCC group checks share their shape, the test top's driver repeats the hand-off check's session runner and its per-pin timing loop, `tests/records/standby_power.py` repeats the table writer of `tests/records/paths.py` and the unit attribution of `flow/unit_picture.py`, and the change's scripts read the list of changed nets in four places.

A rule of the specification that the sign-off limits do not state: the limits give no port budget in the `shift` mode, so `signoff/panpipe_acq.common.toml` adds the tester's budget of a fifth of the shift period, which `constraints/shift.sdc` sets.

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
| `make signoff` | everything above from a clean checkout, then side by side: the whole sign-off run with the block's configuration, followed by the project's own checks (scan, unknown outputs, switchover, final equivalence, clock report at each corner), the hand-off with its check and the test top; and the whole run with the standby configuration, followed by the standby power breakdown. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make standby-power` | standby power by unit and by class, with the leakage at ss and ff (`build/standby_power/standby_power.rst`) |
| `make handoff` | the hand-off views of the signed-off layout in `build/handoff`, with their manifest |
| `make handoff-check` | the integrator's check of the hand-off views |
| `make handoff-budget` | the window for `clk_cfg` against `clk_pll` at the pins and the bounds of `dem_slow_ack` and `core_rst_n` (`build/handoff_budget/budget.json`) |
| `make test-top`, `make test-top-picture` | the routed test top around the hand-off views with its timing, and `doc/test_top.png` |
| `make records` | the worst paths and the repair's cells of the sign-off run, as tables for a run record |
| `make layout-picture`, `make units-picture` | `doc/layout.png` and `doc/units_placement.png` from the repaired layout |

A metal-only change on a frozen layout is named with the make variables that `eco/README.rst` lists, and then has the targets `change-source`, `change-synth`, `change` and the rest.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the specification (clocking, units, memories, floorplan, power, spare cells), the interface page, the integration notes, the clock tree page, the unit pages and the design review |
| `rtl/` | the SystemVerilog, one module per file |
| `model/` | the bit-exact reference models and the stimulus generators |
| `tb/` | the top-level testbench, which the sign-off command runs |
| `tests/` | unit benches, the switchover test, the unknown-output check, the scan shift simulation, the clock report, the notify proof, the hand-off check, the budgets and the routed test top of the hand-off, the run record tables and the standby power breakdown, and the generated cases with the PLL stand-in and the planted faults |
| `constraints/` | the SDC of each mode, with the reason for every exception |
| `flow/` | the layout stages in OpenROAD's commands, the spare cells, the stages of a metal-only change, the hand-off stage, the pictures and the floorplan check |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the block's and the standby sign-off configurations, their shared settings, the locked limits and, while anything is open, the pending list |
| `eco/` | the make rules of a metal-only change and their notes |
| `runs/` | the table of runs and a record of each run that decided something |
