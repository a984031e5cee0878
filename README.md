# Alnwick-DEMOD

Alnwick-DEMOD is a chirp spread-spectrum gateway demodulator in IHP SG13G2. It
takes channelized 8-bit complex baseband from a down-converter on a 50 MHz
source-synchronous byte link, searches every channel at spreading factors 7
to 10 at once, decodes the packets it finds (dechirp, radix-2 transform,
max-log soft values, diagonal deinterleaving, soft Hamming decoding, CRC) and
sends block and status records to a host on a valid/ready byte link. The core
runs at 115 MHz. The chip is one flat level, `alnwick_demod`: a 52-pad ring
around `demod_core`, with scan, memory BIST and an IEEE 1149.1 TAP. This build
has six channels (the sizing parameter `CHANNELS`, set from trial synthesis)
and ten SRAM macros.

![Placed layout](doc/layout.png)

## Status

The design is **not signed off**. One full sign-off run (R10) on a routed,
filled GDS with a seal ring failed only on Metal2 and Metal3 density, on the
top-layer rule (which counts the pads' bond pins), and on the seal ring over
the corner pads, which R11 mends. Three of the project's own figures miss
their targets: utilization, scan wirelength and the divided clock's
insertion delay. RTL freeze is not declared. The open items stand in
`signoff/pending` with their figures, and `runs/` has the records.

## Targets and results

The next table gives each target of the specification against its measured
figure, with the run behind it. Figures of R10 come from the RTL of commit
6854249 laid out by the flow of commit 783324b; figures of R09 from the same
RTL; bench figures from commit c46dea2. The later RTL change of commit
02a7fd1 (link drops counted in Gray code) is simulated but not yet laid out.

| Target (specification) | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock, setup at the slow corner, 5% OCV, 0.3 ns uncertainty, every mode | 8.695 ns, slack ≥ 0 | +0.003 ns (capture), +0.024 ns (func, bist) | R10 | met |
| Hold at the fast corner, every mode | slack ≥ 0 | +0.038 ns | R10 | met |
| Core clock insertion delay and skew (slow) | < 3.5 ns, < 0.6 ns | 2.15 to 2.41 ns, 0.26 ns at the scan flops | R10 | met |
| Divided host clock insertion delay | < 3.5 ns | 5.551 ns (2.360 ns of it up to the divider) | R09 | **missed** |
| Sample link 9 ns, host link 15 and 16 ns, TAP 20 and 22 ns at the pins | sign-off timing | slack ≥ 0 in every mode | R10 | met |
| tdo against the rising edge of tck | reported only | −3.49 ns (+21.51 ns against the falling edge) | R09 | reported |
| Scan: eight chains within one flop | 1 flop | 935 and 936 flops | R10 | met |
| Scan nets' share of routed signal wirelength | < 5% | 17.34% | R09 | **missed** |
| Memory BIST: every macro, under 50,000 cycles, through the TAP, on the netlist | 50,000 | 30,871 cycles, 10 of 10 pass | R09 | met |
| Hold buffers | < 8% of cell area | 2.96% | R10 | met |
| Utilization, square die | 52% | 54.14%, 2,570.4 um square | R10 | **missed** |
| Static IR drop at the functional workload (sign-off, 2% / 1.25) | 1.6% | 0.23% | R10 | met |
| Static IR drop of BIST at 1.25 times | 2% | 0.42% VDD, 0.34% VSS | R09 | met |
| 1,024-point window, load included | 5,800 cycles | 5,711 cycles | bench, workload | met |
| Lost samples under the workload | 0 | 0 | bench, workload | met |
| DRC, LVS, antennas | no marker | DRC: 29 density markers (Metal2, Metal3); LVS: pass (R11); antennas: pass | R10, R11 | **DRC open** |
| Bench, gate-level runs, coverage, mutants | sign-off bars | 10 runs pass, 20 of 20 gate-level runs, 98.9% of lines and 97.2% of branches, 90% and 80% of mutants (R10); 11 runs pass, 28 of 30 and 16 of 20 mutants (commit c46dea2) | R10, bench | met |
| Cells | about 33,000 | 44,468 after synthesis at six channels | R10 | over estimate |
| Power at the functional workload | reported | 48.1 mW | R10 | reported |

## Building

The flow needs the tools listed with their versions and steps in
[tools/README.rst](tools/README.rst), the IHP SG13G2 kit in `$PDK_ROOT`, and
the installed sign-off command `signoff`, which is the project's sign-off; only
its SIGNOFF PASS counts as signed off. The main targets are:

| Target | What it does |
|---|---|
| `make ci` | what CI runs: the sign-off command's lock, design, bench, coverage and mutant checks, the flow through global placement with its constraint and supply checks, the equivalence proof of the stitched netlist, the early sign-off and the floorplan checks |
| `make synth`, `make place`, `make final` | synthesis, the layout stages through placement repair, and on to the final views and GDS |
| `make signoff` | every stage to the final views, then the sign-off command and the project's own checks (`make checks`) |
| `make cell-counts` | cells by unit |
| `make picture` | the layout picture in `doc/` |

`build/` holds every generated file and is never committed. Each layout stage
writes its database under `build/flow/STAGE/` and reruns only when the content
of its inputs changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `demod_pkg.sv` holds the sizes |
| `tb/` | the self-checking top-level testbench (ten runs) |
| `tests/` | generated cases (`tests/cases/`), unit testbenches (`tests/unit/`) |
| `model/` | the bit-exact reference model and the case generator |
| `constraints/` | one SDC per mode (`func`, `shift`, `capture`, `bist`) |
| `flow/` | the layout stages and their settings |
| `scripts/` | the project's own checks and figures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the specification (`plan.rst`), the interface specification (`interface.rst`), the design review table |
| `runs/` | the run table and the records of the runs that decided something |

## Closed and open

Closed:

- The specification, the interface specification and the design review
  table (doc/), with the bit-exact reference model and its generated cases.
- The full RTL at six channels with scan, memory BIST and the TAP, and a
  self-checking testbench of eleven runs that all pass, with coverage and
  mutation bars met.
- Constraints for the four modes, the layout flow from synthesis to a routed
  GDS with fill and seal ring, setup and hold met in every mode at every
  corner, equivalence, crossings, power and IR drop passing sign-off.
- The project's own checks: scan shift through every chain, the four-state
  reset check, BIST on the netlist, the layout figures, the tdo figure and
  BIST IR drop.

Open (each with its figure in `signoff/pending`):

- Metal2 and Metal3 density: the kit's metal fill is not yet added to the
  database fill.
- The sign-off routing check counts the chip's ports on the pads' TopMetal2
  bond pins as nets above Metal5. This is a fault of the check: the item
  stays open with a reason starting 'tool:', and `make check-route-layers`
  stands in, which finds no routed wire above Metal5.
- Utilization 54.14% against 52%, scan wirelength 17.34% against 5%, host
  clock insertion 5.55 ns against 3.5 ns, and the macro clock lead met at
  seven of ten macros (R11).
- No scan pattern writes and reads back a macro through its functional port.
- No clock gating: the RTL has none, and synthesis does not insert any yet.
- Known weaknesses of the testbench: six mutants survive (the sample FIFO's
  write-side release flag, the record writer's combined fit when both
  sources offer, the BIST enable hold in test mode, a maxima pipeline valid,
  a sample write during a window read, and a padding nibble that is never
  sent), and a record dropped while a decoder and a readback record meet is
  not exercised.
- RTL freeze is not declared; the hand-off views (LEF, Liberty, SPEF) are not
  yet made by the Makefile; the RTL of commit 02a7fd1 is not yet laid out.
