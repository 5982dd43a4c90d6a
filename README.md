# Panpipe-ACQ

Panpipe-ACQ is the ISDB-T mode and TMCC acquisition engine of a terrestrial TV receiver chip. From the demodulator's time-domain samples and FFT bins it finds the transmission mode, guard ratio, symbol timing and fractional and integer frequency offsets, and then decodes the TMCC frame by frame and raises the emergency-alarm flag. It is one flat sky130hd block, `panpipe_acq`, of about 38,000 cells and seven 512 x 32 SRAMs. The core runs at 75 MHz from the receiver PLL in acquisition and from the 24 MHz crystal reference in standby, through a glitch-free clock switch inside the block.

<img src="doc/layout.png" alt="Repaired layout of revision B" width="49%"> <img src="doc/units_placement.png" alt="Placement of the units" width="49%">

The repaired layout of release 1.4 (left) and the placement of its units (right), both from run 19.

This is **release 1.4**, commit c0593b0, which stops the clocks of the parts that do no work in standby. `make signoff` from a clean checkout of 4f543f1 (run 19) built the one layout and ended in SIGNOFF PASS with both configurations, `panpipe_acq` and `panpipe_acq_standby`, in every mode and corner, with the project's own checks, the gating check, the budgets and the routed test top passing. The hand-off check failed there on its own reading of the hand-off SDC (a reference pin written without braces), and passed on the same build once its reader was mended (f97dc89). Standby power fell from 11.10 to 6.19 mW and acquisition power from 117.8 to 104.2 mW at tt. `signoff run --release` with each configuration on c0593b0, which adds run 19's recorded figures, ended in SIGNOFF PASS for both (run 20: 30 passed and 29 passed, record 21 of 21 in each). Later commits change only the hand-off check's reader of the SDC, the records and the documents.

Release 1.3 is built and signed off from its release commit, 734b372, with `make signoff`.

### Changes since release 1.3

Release 1.3's standby breakdown (run 17) showed that about half of the 11.10 mW in standby went to parts that do no work there. Release 1.4 stops their clocks, and nothing changes at the ports.

- Each SRAM wrapper gates its macro's `clk0` with a kit clock gate, enabled by the registered select that the macro samples, so the macro sees an edge only on an access. The history SRAMs' gates take the guard search's clock enable and its ungated clock, so no SRAM clock passes two gates.
- Each word of the bin and sample FIFOs is clocked only on its own write. The pointers, the Gray-coded crossing, the synchronizers and the port registers stay on the ungated `clk_dem` tree.
- Every new gate reuses the `clock_gate` module and takes `scan_en` as its test enable, so every scan flip-flop is clocked in shift and the scan chains are unchanged. No other register group is gated, and the spare branch stays ungated.
- The clock tree stage builds the tree to the SRAM gates at their `clk0` pins and moves each gate of P0 to P3 and C up its branch by two inverters, with a delay cell where `clk0` would come early. The history SRAMs' gates hang on a branch of their own from the root net, balanced to their address registers. The stage fails when a `clk0` is not driven by its own gate. `clk_dem` is built through the word gates.
- The spare step places a cluster just inside the spare region's edge where no `clk_core` register inside lies within reach of one outside. The new netlist placed TMCC decoder registers up to 60 um further west, and the step had stopped there.
- The clock report lists each SRAM's `clk0` beside its address and capture registers, every clock gate's sinks, and the `clk_dem` port registers' offset from that clock's mean arrival against 0.5 ns. The gating check (`make gating`) judges every new gate's sinks and share of edges from the activity of both power windows. The power breakdown serves both configurations and compares every table with run 17.
- The testbench and its cases are the locked ones of release 1.3, and both limits files are the locked ones, which name the power windows and carry the power goals.

## Targets and results

The figures are from run 19 on commit 4f543f1, with the block's configuration unless the row names the standby configuration. Run 17 (release 1.3) is given where the release changed a figure.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cells | about 38,000 (limit 76,000) | 35,918 at synthesis, 35,906 logic cells; 46,212 placed with the 540 spare cells and the repair's | run 19 |
| Die area | goal at most 5,770,000 um2 (outline at RTL freeze) | 5,759,306 um2, the freeze's outline | run 19 |
| Setup at ss, acquisition | sign-off, 13.333 ns | +1.263 ns (frequency search, register to register; run 17 +1.232 ns) | run 19 |
| Setup and hold in every mode and corner | sign-off | pass: monitor setup +4.226 ns and shift +9.443 ns at ss (recovery of `core_rst_n`); hold +0.107 ns in acquisition and monitor and +0.099 ns in shift at ff | run 19 |
| `clk_core` insertion from either pin | at most 3.5 ns, aim 3.35 ns, at most 3.47 ns in this release | 3.075 to 3.315 ns from `clk_pll`, 3.104 to 3.345 ns from `clk_ref` at ss; 1.867 and 1.274 ns at worst at tt and ff; spare flip-flops at 3.090 to 3.187 ns. The aim is met | clock report with sign-off's SPEF, run 19 |
| `clk_core` skew | at most 0.6 ns | 0.229 ns at ss, 0.143 at tt, 0.110 at ff | clock report, run 19 |
| `clk_cfg` against `clk_core` at the register crossing | within 0.6 ns | 0.065 ns at ss, 0.084 at tt, 0.071 at ff | clock report, run 19 |
| `clk_dem` port registers against the mean `clk_dem` arrival | within 0.5 ns | -0.057 to -0.019 ns at ss, -0.017 to +0.005 at tt, -0.010 to +0.008 at ff | clock report, run 19 |
| SRAM `clk0` driven by its own gate | every SRAM | 7 of 7, each within 0.09 ns of its address registers at ss | clock report and tree stage, run 19 |
| Clock-pin slew at typical | sign-off, 150 ps | 132.0 ps | run 19 |
| Starting utilization | 46% of the outline less the keep-out | 45.97% at the floorplan, 47.8% final | run 19 |
| Bins taken per waiting core cycle | at least 1.0 | 1.0 | bench `workload`, run 19 |
| Samples taken per waiting core cycle | at least 0.5 | 1.0 | bench `workload`, run 19 |
| TMCC fields after the frame's last bin | at most 290 core cycles | 207 | bench `workload`, run 19 |
| Sign-off set of bench runs | under 40 s together | 74 s and 80 s in the two configurations' bench checks (missed; the testbench's notes give three attempts) | run 19 |
| Switchover test | 20 switches each way in 40,000 cycles, no phase shorter than `clk_pll`'s, nothing lost | 22 each way on the RTL and the final netlist, no short phase, nothing lost (965 of 965) | `tests/switchover`, run 19 |
| No unknown control output after reset | all outputs | 92 of 92 on the RTL and on the final netlist | `tests/xcheck`, run 19 |
| Scan shift through every chain | all chains | 8 of 8; every flip-flop but the 64 unused spare flip-flops | `tests/scan`, run 19 |
| Coverage | 90% of lines and branches | 97.4% and 96.2% | run 19 |
| Mutants caught | 85% of all, 70% in control logic | 30 of 30, and 19 of 20 in control logic; the survivor is proved equivalent at the ports | run 19; `make equivalence-notify` |
| Planted faults of the alarm-seen flag | each caught | 4 of 4 fail the workload run | block's configuration, run 19 |
| Final netlist against the RTL | sign-off | sign-off's rtl and equivalence checks pass; the equivalence job proves every output and macro pin with registers free | run 19 |
| Clock gates open on the edges that their enables name | every SRAM and FIFO word gate | 82 of 82 items in both windows; each SRAM gate passes its select rate within 0.00002 (P0 0.43339 of edges against 0.43337 selected in acquisition) | `make gating`, run 19 |
| Static IR drop | at most 3% | 0.30% (5.35 mV) in acquisition; 0.03% (0.49 mV) in standby | run 19, both configurations |
| Power at tt, acquisition workload | goal at most 114.0 mW | 104.2 mW (run 17: 117.8 mW), of which SRAMs 37.5 mW (35.0 mW of it the limits' fixed allowance) and clock network 17.3 mW | run 19, `make acquisition-power` |
| Power at tt, standby | goal at most 7.5 mW, aim 6.5 mW | 6.19 mW over the `standby` window (run 17: 11.10 mW), of which SRAMs 0.27 mW, clock cells 2.17 mW, leakage 0.125 mW (0.494 mW at ss) | standby configuration and `make standby-power`, run 19 |
| DRC, LVS, antennas, routing | sign-off | 0 DRC violations, LVS clean, no antenna or routing fault | run 19 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built from the layout; pins as the interface page gives, models within -68.8 to +5.6 ps of the flat block and their clock insertion within 5.0 ps | `make handoff-check`, run 19 (rerun after f97dc89) |
| Keep-out at the northeast corner | holds no cell, wire or grid of the block | no blockage or pin of the abstract and no shape of the GDS inside | `make handoff-check`, run 19 |
| Routed test top | routed clean, setup and hold positive with the models and flat | no overflow, router violation, antenna net or open net; worst setup +1.263 ns flat and +7.691 ns with the models, worst hold +0.110 ns flat and +0.184 ns with the models; models within -69.1 to +10.2 ps of flat at the block's pins | `make test-top`, run 19 |
| `clk_cfg` edge against `clk_pll` edge at the block's pins | inside the window of the integration notes (-0.53 to +0.55 ns at ss, -0.15 to +0.30 ns at ff) | +0.114 ns at ss, -0.018 ns at ff in the test top | `make test-top`, run 19 |

## Status

The RTL, the testbench and the reference models are complete at full size, and CI holds them (lock, design, bench, coverage and mutants, and the equivalence proof of the notify flag) together with the placed design (floorplan and scan targets, macros and supplies, equivalence with the RTL, constraints and taps).

**RTL freeze** is declared at commit 184d4eb, with a synthesized cell area of 0.5265 mm2 (35,878 cells) and the outline W = 2.684 mm by H = 2.146 mm, a die area of 5.760 mm2 with a keep-out of 0.537 mm. Revision B keeps that outline. Since the freeze, the RTL has changed by the SRAMs' unused port-1 clock held low (9f33291), the switch's NOR merge and clock inverter (a96f5a2), the alarm-seen flag (4ada9ab), and the SRAM and FIFO storage clock gates of release 1.4 (0ab5d24, 4366d14), which release 1.3's standby breakdown asked for.

`runs/` has the record of each run. Releases 1.0 (run 10), 1.1 (run 12), 1.2 (runs 15 and 16) and 1.3 (runs 17 and 18) signed off the earlier layouts.

Closed in release 1.4:

- Standby power is 6.19 mW at tt, under the 7.5 mW goal and the 6.5 mW aim, and acquisition power 104.2 mW, under the 114.0 mW goal. Run 19's record gives both by unit and by class against run 17, each gate's predicted saving beside its measured one, and each SRAM's accesses beside the edges that its gate passes.
- Every SRAM's `clk0` is driven by its own gate, and every FIFO word by its own, with the gating check passing on the final netlist's activity in both windows.
- The latest `clk_core` insertion is 3.345 ns from `clk_ref` at ss, inside the 3.35 ns aim, so nothing stands in `signoff/pending`, which has left.

These points are known and open:

- The locked SRAM model makes its read data unknown after the next rising edge of `clk0`. With `clk0` gated, an idle SRAM has no next edge, so a capture made too late no longer shows as unknown data in the bench, and only static timing judges it (the specification, Verification notes).
- The sign-off set of runs takes 74 s and 80 s in the bench checks of the two configurations (run 19), over its 40 s. Three attempts were made in release 1.3 with every check kept, and the testbench is locked in this release. The limit is the workload's six TMCC frame periods, 39 ms of simulated time (the testbench's notes, Time of the sign-off set).
- Shift-mode setup at ss fell from +9.761 to +9.443 ns. The worst is now the recovery of `core_rst_n` into the `clk_pll` leg's state synchronizer, through twelve buffers from the south pin that the repairs placed, 4.20 ns against its bound of 13.333 ns.
- The standby window stays in the TMCC decoder's search for frame sync, because sync needs two sync words a frame apart, and a frame lasts 51 ms at the standby rate. Standby power therefore leaves out the symbol index of frame sync and the majority-logic decode, which runs once a frame.
- In standby the spare cells' clock branch still draws 0.28 mW and the spare cells 0.07 mW, because a gate at the branch's root would put the spare flip-flops over the insertion bound (design review T2).
- The gating check's bounds for H0 and H1 and its rules for the FIFO words were seen to fail only on hand-made figures, and no FIFO word with its enable tied high was run.
- The unit testbench `register_port_tb` fails on the reset value of `SEARCH` (0x4C0 read, 0x5C0 expected), before and after release 1.4's change. The expected value predates the change of `SEARCH.passes` to 4, and the testbench is run by hand, not in CI or sign-off.
- The power check's clock items in the standby configuration judge `clk_pll` and `clk_cfg` over the whole `standby` run, in which both run before and after the window.
- The stages of a metal-only change (`eco/change.mk`) have not been run since release 1.2's change left the sources, because no change is named.
- The SRAMs have a typical view only, so their timing and power, and every timing model of the hand-off, are estimates with a 10% derate, and DRC treats them as black boxes.
- The abstract can't describe the block's L outline, since the kit's technology LEF has no overlap layer. The layout tool's placement check then reports a macro in the keep-out as an overlap, which the integration notes show how to pass.
- The test top's extraction rules hold one corner, so its ss and ff parasitics are the same. The PLL stand-in has no timing arc, no DRC or LVS of the top was run, and its GDS was not merged. The port registers' outer ends are tied or left open, not brought to top ports.
- Read under the block's instance in OpenSTA, the block's SPEF loses the coupling capacitors of its port nets. The test top's flat side grounds them at the port net's node, as the block alone counts them.
- The proof of the notify flag starts from all registers at 0, and its core-reset rules rest on the specification's Resets section as well as the interface page.
- Sign-off's structure check finds nothing to list for the spare cells, since their inputs are tied and their outputs open. The project's scan check lists the unused spare flip-flops with their reason instead.
- Repeated code that is left as it is: the clock tree stage's loops that try delay cells (spare branch, history branch, each SRAM gate, the ungated tree and `clk_cfg`), the gating check's readers of a sign-off run beside those of the power breakdown, the testbenches and the proof's harness repeating the DUT's port declarations, the output checker's estimate and TMCC group checks, the test top's driver and the hand-off check's session runner, the power breakdown's table writer beside `tests/records/paths.py` and its unit attribution beside `flow/unit_picture.py`, and the change's scripts reading the list of changed nets in four places.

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
| `make signoff` | everything above from a clean checkout, then side by side: the whole sign-off run with the block's configuration, followed by the project's own checks (scan, unknown outputs, switchover, final equivalence, clock report at each corner), the hand-off with its check and the test top; and the whole run with the standby configuration, followed by the standby power breakdown; then the gating check and the acquisition power breakdown. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make standby-power`, `make acquisition-power` | power in each window by unit and by class against run 17, with the leakage at ss and ff (`build/standby_power/`, `build/acquisition_power/`) |
| `make gating` | the gating check of every clock gate in both power windows (`build/gating/gating.rst`) |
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
| `tests/` | unit benches, the switchover test, the unknown-output check, the scan shift simulation, the clock report, the gating check, the notify proof, the hand-off check, the budgets and the routed test top of the hand-off, the run record tables and the power breakdown, and the generated cases with the PLL stand-in and the planted faults |
| `constraints/` | the SDC of each mode, with the reason for every exception |
| `flow/` | the layout stages in OpenROAD's commands, the spare cells, the stages of a metal-only change, the hand-off stage, the pictures and the floorplan check |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the block's and the standby sign-off configurations, their shared settings, the locked limits and, while anything is open, the pending list |
| `eco/` | the make rules of a metal-only change and their notes |
| `runs/` | the table of runs and a record of each run that decided something |
