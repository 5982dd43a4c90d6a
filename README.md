# Panpipe-ACQ

Panpipe-ACQ is the ISDB-T mode and TMCC acquisition engine of a terrestrial TV receiver chip. From the demodulator's time-domain samples and FFT bins it finds the transmission mode, guard ratio, symbol timing and fractional and integer frequency offsets, and then decodes the TMCC frame by frame and raises the emergency-alarm flag. It is one flat sky130hd block, `panpipe_acq`, of about 38,000 cells and seven 512 x 32 SRAMs. The core runs at 75 MHz from the receiver PLL in acquisition and from the 24 MHz crystal reference in standby, through a glitch-free clock switch inside the block.

![Layout of run 03, routed](doc/layout.png)

The block is **not signed off**. The RTL, the testbench, the flow to GDS and a first whole sign-off run are in place, and CI holds the RTL and the placed design; the misses of the whole run are listed in `signoff/pending` (see Status).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cells | about 38,000 (limit 76,000) | 37,263 at synthesis (run 01), 35,865 in the netlist of run 04 | run 01, cdb7bf7; sign-off size check, run 04 |
| Setup at ss, acquisition, after placement | within 5% of 13.333 ns (WNS no worse than -0.67 ns) | +1.03 ns after placement, +0.67 ns routed and extracted | run 04, 766f876 |
| `clk_core` insertion from either pin | at most 3.5 ns | **4.00 to 4.55 ns from `clk_pll`, 4.07 to 4.63 ns from `clk_ref`, extracted: missed** | clock report, run 04, 766f876 |
| `clk_core` skew | at most 0.6 ns | 0.53 ns | clock report, run 04, 766f876 |
| `clk_cfg` against `clk_core` at the register crossing | within 0.6 ns | 0.39 ns | clock report, run 04, 766f876 |
| Starting utilization | 46% of the outline less the keep-out | 46.0% at the floorplan, 47.3% after placement | run 04, 766f876 |
| Bins taken per waiting core cycle | at least 1.0 | 1.0 | bench `workload`, 7d6e175 |
| Samples taken per waiting core cycle | at least 0.5 | 1.0 | bench `workload`, 7d6e175 |
| TMCC fields after the frame's last bin | at most 290 core cycles | 207 | bench `workload`, 7d6e175 |
| Switchover test | 20 switches each way in 40,000 cycles, no phase shorter than `clk_pll`'s, nothing lost | 22 each way in 17,280 cycles, shortest phase 6.666 ns, nothing lost (RTL and synthesized netlist); also passes on the final netlist of run 04 | `tests/switchover`, 9c4ee34; run 04 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 27 of 30, and 19 of 20 | CI rehearsal on 14f89ac |
| Static IR drop, power, LVS, routing | sign-off | pass | run 04, 766f876 |
| Setup in every mode and corner | sign-off | pass | run 04, 766f876 |
| Hold, removal | sign-off | fail in run 04 (monitor removal -1.556 ns at ss, one shift hold path -0.392 ns); pass after the repair stage (worst +0.071 ns) | runs 04 and 05 |
| Antennas, clock-pin slew | sign-off | fail in run 04 (5 nets; 150.56 ps on 36 pins); pass after the repair stage (140.3 ps) | runs 04 and 05 |
| DRC | sign-off | **fail**: 77 npc.2 markers at tie cells | run 04, 766f876 |
| Scan shift through every chain | all chains | 8 of 8 on the final netlist | run 04, 766f876 |

## Status

The RTL, the testbench and the reference models are complete at full size, and CI holds them (lock, design, bench, coverage and mutants) together with the placed design (floorplan and scan targets, macros and supplies, equivalence with the RTL, constraints and taps).

**RTL freeze** is declared at commit 184d4eb, the last change to `rtl/`. Its synthesized cell area is 0.5265 mm2 (35,878 cells), and with the seven SRAMs (1.9918 mm2) at 46% utilization the outline is W = 2.684 mm by H = 2.146 mm, a die area of 5.760 mm2 with a keep-out of 0.537 mm, which is the outline of run 04. A later RTL change needs a reason from a report, a review or a failing test, named in its commit; the clock report's insertion miss may call for one (the SRAMs' unused port-1 clock pins can be tied low).

The first whole sign-off run (run 04, 69 minutes) passes 24 checks, IR drop (0.47%), LVS and coverage among them, and fails on antennas on five nets, monitor removal on the core reset synchronizer, one shift hold path, clock-pin slew on 36 pins, 77 npc.2 markers at tie cells, and gate-level simulation. The gate-level failures came from the bench, which is fixed since: the gate-level check alone then passed 18 of 18 on the same layout. A scripted repair stage on the routed database (run 05, `make eco`) then cleared the antenna, removal, hold and clock-slew items, with setup unchanged; DRC, LVS, power and the functional checks were not run again on the repaired layout. Of the project's own checks, the scan shift and the switchover test pass on the final netlist, and the clock report misses: `clk_core` insertion is about 4.0 to 4.6 ns against 3.5 ns. Each open item stands in `signoff/pending` with its figure and cause, and `runs/` has the record of each run. The hand-off views (abstract, Liberty of both functional modes, hand-off SDC) are not built yet.

A rule of the specification that the sign-off limits do not state: the limits give no port budget in the `shift` mode, so `signoff/panpipe_acq.toml` adds the tester's budget of a fifth of the shift period, which `constraints/shift.sdc` sets.

## Using the repository

You need the machine's `signoff` command, which is the project's sign-off and is not part of this repository, and the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, with the sky130A kit at `$PDK_ROOT` and OpenROAD-flow-scripts at `$FLOW_HOME`. Every result is rebuilt from the committed files into `build/`.

The test command is:

```sh
make ci
```

It runs the sign-off command's lock, design, bench and mutants checks on the RTL, synthesizes the block, lays it out through placement and scan stitching, checks the floorplan and scan targets, checks macros and supplies of the placed design, proves the placed netlist equal to the RTL, and runs the early sign-off (constraints and taps) on the placed layout. `.ci/run` installs what it needs and calls it.

| Target | What it builds |
|---|---|
| `make synth` | the synthesized netlist |
| `make place` | floorplan, macros, pins, power grid, scan swap and placement |
| `make check-floorplan` | the floorplan and scan check |
| `make equivalence` | the placed netlist against the RTL |
| `make bench`, `make mutants`, `make early` | sign-off checks on the RTL and the placed layout |
| `make views` | the hand-off views of the repaired layout: the abstract, and the constraints of both functional modes with a timing model at each corner (slow, typical, fast) |
| `make signoff` | the whole sign-off run on the final layout, then the project's own checks |

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the specification (clocking, units, memories, floorplan, power), the interface page, the unit pages and the design review |
| `rtl/` | the SystemVerilog, one module per file |
| `model/` | the bit-exact reference models and the stimulus generators |
| `tb/` | the top-level testbench, which the sign-off command runs |
| `tests/` | unit benches, the switchover test, the unknown-output check, the scan shift simulation, the clock report, and the generated cases |
| `constraints/` | the SDC of each mode, with the reason for every exception |
| `flow/` | the layout stages in OpenROAD's commands and the floorplan check |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
