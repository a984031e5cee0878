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

![Routed layout](doc/layout.png)

## Status

The design is **not signed off**. RTL freeze is declared at commit
1dc83e8, with a 2,086.56 um core and a 2,630.88 um die (doc/plan.rst,
Outline and RTL freeze). The full sign-off run of that RTL's layout (R17)
ended SIGNOFF OPEN: 28 checks passed, DRC and LVS among them, and only the
routing check's top-layer item is open, which is a fault of the check. The
project's own figures miss three targets: the scan wirelength share, the clk
skew and the macro clock lead at five of ten macros. The open items stand in
`signoff/pending` with their figures, and `runs/` has the records.

## Targets and results

The next table gives each target of the specification against its measured
figure, with the run behind it. R17 is the RTL of commit 1dc83e8 laid out by
the flow of commit 3da31ce. Its sign-off ran with the configuration and
open items of commit a1a8d22, and the bench figures come from that run. The
project's own figures come from `make checks` on the same layout.

| Target (specification) | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock, setup at the slow corner, 5% OCV, 0.3 ns uncertainty, every mode | 8.695 ns, slack ≥ 0 | +0.375 ns, worst over the modes | R17 sign-off | met |
| Hold at the fast corner, every mode | slack ≥ 0 | +0.037 ns, worst over the modes | R17 sign-off | met |
| Core clock insertion delay (slow) | < 3.5 ns | 1.767 ns | R17 | met |
| Core clock skew (slow), macro clock pins included | < 0.6 ns | 0.602 ns | R17 | **missed** |
| Macros clocked ahead of their registers | 0.3 to 0.5 ns | 0.30 to 0.41 ns at five macros, 0.27 to 0.29 ns at five | R17 | **missed** |
| Divided host clock insertion delay and skew | < 3.5 ns, < 0.6 ns | 2.980 ns, 0.539 ns | R17 | met |
| Sample-link clock and TCK insertion delay and skew | < 3.5 ns, < 0.6 ns | 1.019 and 0.168 ns; 0.715 and 0.068 ns | R17 | met |
| Sample link 9 ns, host link 15 and 16 ns, TAP 20 and 22 ns at the pins | sign-off timing | slack ≥ 0 in every mode (78 of 78 slack items) | R17 sign-off | met |
| tdo against the rising edge of tck | reported only | −3.468 ns (+21.532 ns against the falling edge, where the tester strobes) | R17 | reported |
| Scan: eight chains within one flop | 1 flop | 980 and 981 flops | R17 | met |
| Scan nets' share of routed signal wirelength | < 5% | 7.67% (chain links 131,353 um, scan enable 133,934 um) | R17 | **missed** |
| Memory BIST: every macro, under 50,000 cycles, through the TAP, on the netlist | 50,000 | 30,871 cycles, 10 of 10 pass | R17 | met |
| Hold buffers | < 8% of cell area | 2.40% | R17 | met |
| Utilization, square die | 52% | 51.69%, 2,630.88 um square | R17 | met |
| Static IR drop at the functional workload (sign-off, 2% / 1.25) | 1.6% | 0.22% VDD, 0.22% VSS | R17 sign-off | met |
| Static IR drop of BIST at 1.25 times | 2% | 0.378% VDD, 0.357% VSS at 69.2 mW | R17 | met |
| 1,024-point window, load included | 5,800 cycles | 5,711 cycles | bench, workload | met |
| Lost samples under the workload | 0 | 0 | bench, workload | met |
| DRC, LVS, antennas | no marker | DRC: 3 of 3 items pass, density rules included (the kit's extra rules not run); LVS: 26 of 26; antennas: pass | R17 sign-off | met |
| Bench, gate-level runs, coverage, mutants | sign-off bars | 12 runs pass, 24 of 24 gate-level items, coverage and mutant bars met with two survivors | R17 sign-off | met |
| Cells | about 33,000 | 46,230 after synthesis at six channels | R17 | over estimate |
| Power at the functional workload | reported | 49.8 mW | R17 sign-off | reported |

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
| `make handoff` | the hand-off views in `build/flow/handoff/`: GDS, netlist, LEF, Liberty for each corner, SPEF, SDC for each mode, scan chains |
| `make cell-counts` | cells by unit |
| `make picture` | the layout picture in `doc/` |

`build/` holds every generated file and is never committed. Each layout stage
writes its database under `build/flow/STAGE/` and reruns only when the content
of its inputs changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `demod_pkg.sv` holds the sizes |
| `tb/` | the self-checking top-level testbench (twelve runs) |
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
- The full RTL at six channels with scan, memory BIST and the TAP, frozen
  at commit 1dc83e8, and a self-checking testbench of twelve runs that all
  pass, with coverage and mutation bars met.
- Constraints for the four modes, and the layout flow from synthesis to a
  routed GDS with metal, Activ and GatPoly fill and the seal ring.
- Utilization at 52% on a square die, the divided clock's insertion delay,
  and the hand-off views built by `make handoff`.
- The project's own checks: scan shift through every chain, the four-state
  reset check, BIST on the netlist, the layout figures, the tdo figure and
  BIST IR drop.

Open (each with its figure in `signoff/pending`):

- The sign-off routing check counts the chip's ports on the pads' TopMetal2
  bond pins as nets above Metal5. This is a fault of the check: the item
  stays open with a reason starting 'tool:', and `make check-route-layers`
  stands in, which finds no routed wire above Metal5 (R17).
- Scan wirelength 7.67% against 5%: the scan enable alone takes 3.9% of the
  signal wire.
- clk skew 0.602 ns against 0.6 ns, and the macro clock lead at five of ten
  macros (the other five at 0.27 to 0.29 ns).
- No scan pattern writes and reads back a macro through its functional port.
- No clock gating: the RTL has none, and synthesis does not insert any.
- Skew in capture mode is not measured: the sample branch reaches its flops
  about 0.46 ns after the core leaves at the tree stage of R16.
- Known weaknesses of the testbench: two mutants of the sign-off draw
  survive, both judged equivalent by reasoning and not proved (the nibble-8
  select of a block record, which is a data nibble whenever it is sent, and
  the last transform pass's peak and sum enable, which is valid throughout
  that pass). A burst of held sample frames during a window read is made on
  channel 4 only. A readback meets a decoder record only for an aborted
  packet's status record, timed from irq, so an RTL change that shifts that
  timing can leave the registers run passing without the meet.
