# Alnwick-DEMOD

Alnwick-DEMOD is an eight-channel chirp spread-spectrum gateway demodulator
in IHP SG13G2. It takes channelized 8-bit complex baseband from a
down-converter on a 50 MHz source-synchronous byte link, searches every
channel at spreading factors 7 to 10 at once, decodes the packets it finds
(dechirp, radix-2 transform, max-log soft values, diagonal deinterleaving,
soft Hamming decoding, CRC) and sends block and status records to a host on
a valid/ready byte link. The core runs at 115 MHz. The chip is one flat
level, `alnwick_demod`: a 52-pad ring around `demod_core`, with twelve SRAM
macros, 144 clock gates, scan, memory BIST and an IEEE 1149.1 TAP.

![Floorplan](doc/floorplan.png)

The floorplan picture and `doc/layout.png` are of R36's layout, release 1.1
(commit c915950); release 1.2 differs from it only in the wires of five nets
next to the TAP.

## Status

The design is **not signed off**: the sign-off command's one open item is a
fault of its routing check, and the scan wirelength misses its limit. The
RTL is frozen at commit 0187cba with eight channels and 144 clock gates, on
a 2,237.76 um core and a 2,782.08 um die (design specification, Outline and
RTL freeze). Every testbench case is generated at eight channels, and the
workload runs all eight at 500 ksps.

Release 1.1 is commit c915950: the frozen RTL with 40 groups of spare cells
(560 cells), whose layout is R36. From a clean checkout of it with an empty
build folder (R37), `make signoff` rebuilt the same layout (the same final
netlist) in 77 minutes and the sign-off command ended SIGNOFF OPEN: 28
checks passed, DRC, LVS, antennas, timing in every mode and corner, IR,
power, the gate-level runs, the RTL and equivalence checks and the record
check against R36 among them, and only the routing check's top-layer item
is open, with a reason starting 'tool:'. The project's own checks passed
but for the scan wirelength share (6.46% against 5%), so `make signoff`
exits with status 2, and `make handoff handoff-check` passed 282 of 282.
The release bars (R38, `--release`) ended SIGNOFF FAIL on that same
'tool:' item alone, since nothing may be open at a release. Release 1.1 is
therefore **not signed off** (`runs/r36_r38_release_1_1.rst`).

Release 1.2 is commit 38c6cc7, the release that chip integration takes: a
metal-only ECO on release 1.1's layout. The IDCODE version field becomes
0x1 (IDCODE 0x1A1D0001), made with two spare cells of the group next to the
TAP and new wires on Metal1 to Metal3, while `rtl/` and the flow stay
frozen and the change is a patch in `eco/` (integration notes, Metal-only
changes; the ECO stage came in with commit e2f6e3d, and commit a978bbc
writes the hand-off views from the ECO's database). From release 1.2 on,
`make signoff` rebuilds release 1.1's layout, applies the ECO and signs off
the ECO's layout with `signoff/alnwick_demod_eco.toml`; `make signoff-base`
signs off release 1.1's own layout. From a clean checkout with an empty
build folder (R40), `make signoff` rebuilt release 1.1's layout (the same
final netlist as R36 and R37), applied the ECO and ran the sign-off command
in 69 minutes: SIGNOFF OPEN, 28 checks passed, the frozen check among them
with no cell added, removed, resized or moved, and only the routing check's
top-layer item is open, the same 'tool:' item as release 1.1's. The own
checks on the ECO's layout gave release 1.1's figures, the BIST read the
IDCODE as 0x1A1D0001 on the final netlist, and only the scan wirelength
share misses, so `make signoff` exits with status 2. The mask layers that
changed are Metal1, Via1, Metal2, Via2 and Metal3 (with the fill of Metal2
and Metal3); every base layer and everything from Via3 up is the same.
`make handoff handoff-check` passed 282 of 282 on the ECO's views. The
release bars (R41, `signoff run signoff/alnwick_demod_eco.toml --release`)
ended SIGNOFF FAIL on that 'tool:' item alone, as did those of release
1.1's configuration on the rebuilt base (R42). Release 1.2 is therefore
**not signed off** (`runs/r39_r42_release_1_2.rst`).

Release 1.0 is commit 216bb12, with the layout of R27; from a clean
checkout it ended SIGNOFF OPEN (R28) and failed the release bars (R29) on
the same 'tool:' item. The open items stand in `signoff/pending` with their
figures, and `runs/` has the records. The figures below are those of
release 1.1, R36 in the main build and R37 from its clean checkout, which
have the same final netlist, unless a row names another run. Release 1.2
(R40) gave the same figure in every row, the synthesis reference of the
equivalence check aside (`runs/r39_r42_release_1_2.rst`,
R40).

## Targets and results

The next table gives each target of the specification against its measured
figure, with the run behind it. R36's sign-off figures are in
`runs/signoff.csv`, written by that run, and R37 found them again; the
project's own figures come from `make checks` on the same layout, and the
bench figures from the sign-off command's bench run on the RTL.

| Target (specification) | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock, setup at the slow corner, 5% OCV, 0.3 ns uncertainty, every mode | 8.695 ns, slack ≥ 0 | +0.770 ns, worst over the modes | R36 sign-off | met |
| Hold at the fast corner, every mode | slack ≥ 0 | +0.069 ns, worst over the modes | R36 sign-off | met |
| clk insertion delay (slow), every mode | < 3.5 ns | 2.169 ns | R36 | met |
| clk skew (slow, OCV), every sink and mode, macro clock pins and gated banks included | < 0.6 ns | 0.596 ns | R36 | met |
| hclk, smp_clk and tck insertion delay and skew | < 3.5 ns, < 0.6 ns | 3.159 and 0.016 ns; 0.883 and 0.079 ns; 2.066 and 0.035 ns | R36 | met |
| Sample link 9 ns, host link 15 and 16 ns, TAP 20 and 22 ns at the pins | sign-off timing | slack ≥ 0 in every mode (78 of 78 slack items) | R36 sign-off | met |
| tdo against the rising edge of tck | reported only | −3.556 ns (+21.444 ns against the falling edge, where the tester strobes) | R36 | reported |
| Scan: eight chains within one flop | 1 flop | 1,024 flops each, 12 lockup latches | R36 | met |
| Scan nets' share of routed signal wirelength | < 5% | 6.46% (chain links 124,748 um, scan enable 108,067 um of 3,604,005 um) | R36 | **missed** |
| Memory BIST: all twelve macros, under 50,000 cycles, through the TAP, on the final netlist | 50,000 | 30,865 cycles, 12 of 12 pass | R36 | met |
| Memory functional ports in scan (own target, DR-15) | every macro | 12 of 12 written and read back in 40 patterns on the final netlist | R36 | met |
| Hold buffers | < 8% of cell area | 3.85% | R36 | met |
| Utilization, square die | 52% | 52.46%, 2,782.08 um square, spares included | R36 | met |
| Die area (locked goal) | ≤ 7,739,970 um² | 7,739,969 um² | R36 sign-off | met |
| Spare cells (own target) | about 1% of the cells | 40 groups, 560 cells, every spare in place with inputs tied and outputs open | R36 | met |
| Static IR drop at the eight-channel workload (sign-off, 2% / 1.25) | 1.6% | 0.225% at 32.5 mW | R37 sign-off | met |
| Static IR drop at 1.25 times the heavier of workload and BIST power | 2% | 0.321% VDD, 0.354% VSS at 1.25 × 46.6 mW (BIST; workload 32.5 mW) | R36 | met |
| Global routing before detailed routing | no overflow | one Metal1 edge one track over the adjusted capacity, with free tracks left; 0 detailed routing violations | R36 | **missed by one track** |
| 1,024-point window, load included, eight channels at 500 ksps | 5,800 cycles | 5,711 cycles, on the RTL and on R37's final netlist | bench, workload; R37 gate-level runs | met |
| Lost samples under the workload | 0 | 0, on the RTL and on R37's final netlist | bench, workload; R37 gate-level runs | met |
| Sample rate taken in under the workload (locked goal) | ≥ 4,000 ksps | 4,003 ksps, on the RTL and on R37's final netlist | bench, workload; R37 gate-level runs | met |
| Transform engine occupancy at eight channels by 500 ksps | ≤ 63% | 57%, on the RTL and on R37's final netlist (design specification, Workload) | bench, workload; R37 gate-level runs | met |
| DRC, LVS, antennas | no marker | DRC: 3 of 3 items pass, density rules included (the kit's extra rules not run); LVS: 26 of 26; antennas: pass | R37 sign-off | met |
| Routing on Metal1 to Metal5 | no signal wire above Metal5 | 0 segments (`make check-route-layers`); the sign-off item is open, see below | R36 | met, tool item open |
| Bench, gate-level runs, coverage, mutants | sign-off bars | 12 runs pass at eight channels, 24 of 24 gate-level items on the synthesized and final netlists, coverage 99.2% lines and 97.7% branches, mutants 28 of 30 and 20 of 20 | R37 sign-off | met |
| Cells | about 33,000 | 41,783 after synthesis (8,245 registers, 144 clock gates), 57,236 placed and 560 spares | R36 | over estimate |
| Power at the functional workload, eight channels | reported | 32.5 mW (29.9 mW at six channels, R33; 51.7 mW without clock gates, R18) | R36 sign-off | reported |

## Building

The flow needs the tools listed with their versions and steps in
[tools/README.rst](tools/README.rst), the IHP SG13G2 kit in `$PDK_ROOT`, and
the installed sign-off command `signoff`, which is the project's sign-off;
only its SIGNOFF PASS counts as signed off. The main targets are:

| Target | What it does |
|---|---|
| `make ci` | what CI runs: the case check, the sign-off command's lock, design, bench, coverage and mutant checks, the bench of the ECO's patched sources, the flow through the scan stitch with its constraint and supply checks, the equivalence proof of the stitched netlist, the early sign-off, the floorplan checks, the unit testbenches and the mutant proofs, with their failing cases |
| `make synth`, `make place`, `make final` | synthesis, the layout stages through placement repair, and on to the final views and GDS |
| `make signoff` | every stage to release 1.1's final views, the metal-only ECO of `eco/` on them (`make eco`), then the sign-off command with the ECO's configuration and the project's own checks on the ECO's layout (`make eco-checks`), and the mask layers compared (`make eco-layers`) |
| `make signoff-base` | every stage to release 1.1's final views, then the sign-off command and the project's own checks (`make checks`) on them |
| `make checks`, `make checks-cases` | the own checks on the final netlist and database (scan shift, memory-port patterns, four-state reset, BIST, layout figures, tdo, BIST IR drop, macro clock nets, spare cells), and each check failing on its bad input |
| `make handoff`, `make handoff-check` | the hand-off views of release 1.2, the ECO's layout (GDS, netlists, LEF, Liberty and SPEF for each corner, SDC for each mode, scan chain definition, manifest), and their checks against its database; with `HANDOFF_STAGE=final`, release 1.1's views |
| `make mutant-proofs`, `make mutant-proofs-case` | proofs of the surviving mutants (the equivalence check, or sequential miters and a property proof where it gives no answer), and each proof failing on its bad input |
| `make unit-tests-all` | the eight unit testbenches on the RTL (`make unit-tests-case` and `make unit-tests-back_end-case` show two of them failing on bad RTL) |
| `make check-cases` | the committed testbench cases against the case generator (`make check-cases-case` shows it failing on a workload written at six channels) |
| `make spare-report` | the spare cells on the final database: each group's cells and place, tied inputs and open outputs |
| `make cell-counts` | cells by unit |
| `make picture`, `make floorplan-picture` | the routed picture and the floorplan picture in `doc/` |

`build/` holds every generated file and is never committed. Each layout stage
writes its database under `build/flow/STAGE/` and reruns only when the content
of its inputs changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `demod_pkg.sv` holds the sizes |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `tests/` | the project's bad inputs and generated cases (`tests/cases/`), unit testbenches (`tests/unit/`) |
| `model/` | the bit-exact reference model and the case generator |
| `constraints/` | one SDC per mode (`func`, `shift`, `capture`, `bist`) and the shared parts |
| `flow/` | the layout stages and their settings |
| `scripts/` | the project's own checks, figures and hand-off checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configurations (release 1.1's layout and the ECO's), the locked limits and the open items |
| `eco/` | the metal-only change of release 1.2: patches to the RTL and the tests, and the design file of the patched copy |
| `doc/` | the specification (`plan.rst`), the interface specification (`interface.rst`), the integration notes (`integration.rst`), the design review table, the pictures |
| `runs/` | the run table, the records of the runs that decided something, the sign-off figures |

## Closed and open

Closed:

- Eight channels and twelve macros, as specified, with the RTL frozen again
  at commit 0187cba and its outline (core 2,237.76 um, die 2,782.08 um,
  52.46% in R36) bounded by the locked die-area goal.
- 144 clock gates (sg13g2_slgcp_1 behind a wrapper, scan_en as test enable)
  on 5,428 of 8,245 flops; the macros' read registers, BIST registers and
  synchronizers stay ungated. Power at the six-channel workload fell from
  51.7 mW (R18, no gates) to 29.9 mW (R33); the eight-channel workload
  draws 32.5 mW (R36).
- Memory functional ports in production test: 40 scan patterns write and
  read back all twelve macros through their functional ports in capture mode
  on the final netlist (address-line sequence, complementary data), and fail
  with data, address and control pins tied on four macros.
- Clock insertion and skew for every clock in every mode, over every sink,
  gated branches and macro clock pins included: clk skew 0.596 ns, insertion
  2.169 ns (R36). The macro lead is aimed at 0.15 to 0.25 ns so that lead and
  register spread stay under the limit; hold repair mends the rest (hold
  cells 3.85%).
- The global route overflow of R27 under the TopMetal1 straps, whose via
  stacks took eight Metal2 and Metal4 tracks at every rail, is gone: the
  stacks have two cut columns and the Metal4 cut is 0.05 (R33,
  `runs/r30_r33_closure.rst`). R36 ends one track over on one other edge
  (see Open).
- The netlist check that A_BIST_CLK and A_CLK of every macro share a net, with
  its failing case.
- The hand-off views built by `make handoff` and checked against the final
  database by `make handoff-check`, the scan chain definition that the scan
  simulation reads, the TAP register map, the integration notes and the
  floorplan picture. Release 1.0 (commit 216bb12) was built from a clean
  checkout (R28) and put through the release bars (R29), both recorded in
  `runs/r28_release.rst`. Release 1.1 (commit c915950) went the same way:
  `make signoff` and `make handoff handoff-check` from a clean checkout
  (R37) and the release bars (R38), in `runs/r36_r38_release_1_1.rst`.
- Mutants: every survivor is killed or proved. decoder:416 (nibble 8 of a
  short block record) is proved equal to the original in two steps by a
  sequential miter, since the equivalence check gave no answer;
  fft_maxima:134 (the peak magnitude written in every cycle) is proved equal
  at the transform engine in three steps, around a wrapper that follows the
  engine's window protocol: the engine samples the peak only with done (two
  miters), the engine keeps the protocol (two property proofs), and under
  the protocol the mutant's peak is the original's (a miter), where the
  equivalence check and a direct miter gave no answer; like the decoder
  proof it starts from every register at zero in functional mode, and the
  steps are joined by a written argument (`runs/r30_r33_closure.rst`, The
  bin maxima mutant, proved);
  dec_hamming:58 and det_track:773 are proved by the equivalence check; the
  sample buffer's held flag left out of reset (smp_buffer:60), which only a
  macro write during reset shows, is killed by the sample buffer's unit
  bench (`make unit-tests-case`); a better test killed the record FIFO
  mutant of the clock-gate change. All these proofs and their bad inputs
  run in `make mutant-proofs` and `make mutant-proofs-case`, now part of
  CI. In the sign-off draws of R33 and of the eight-channel bench the
  mutant bars are met.
- The eight unit testbenches pass on the frozen RTL and run in CI; three of
  them had fallen behind the RTL (scan_en left floating, a readback queue of
  two) and were brought to the specification.
- Every testbench case is generated again at the RTL's eight channels and
  checked against its generator in CI (`make check-cases`, with a failing
  case at six channels). The workload drives all eight channels at 500 ksps
  (4,003 ksps taken in, 5,711 window cycles, no sample lost, 57% engine
  occupancy, explained in the design specification, Workload), and every
  one of the 32 contexts decodes a packet in some run.
- 40 spare cell groups (560 cells, about 1% of the cells) stand near the
  units of likely fixes, outside the scan chains, held in place through the
  flow and checked by `make spare-report` (integration notes, Spare cells).
- Release 1.2, the IDCODE version field as a metal-only ECO on release
  1.1's spare cells: the scripted ECO stage (`make eco`), the frozen check
  against release 1.1's layout as rebuilt (no cell added, removed, resized
  or moved), the own checks and the hand-off views on the ECO's layout, the
  mask layers compared (`make eco-layers`), and the release run from a
  clean checkout (R40 to R42), recorded in `runs/r39_r42_release_1_2.rst`.

Open:

- The sign-off routing check counts the chip's ports on the pads' TopMetal2
  bond pins as nets above Metal5. This is a fault of the check, seen again
  with command version 1.6d (R29, R33, R34, a rerun of the routing check
  alone on R33, R36, R37 and R38, on release 1.2's layout in R40 and R41,
  and on its rebuilt base in R42): the item stays open with a reason starting 'tool:', and `make
  check-route-layers` stands in, which finds no routed wire above Metal5.
  Releases 1.0, 1.1 and 1.2 fail the release bars on it alone.
- Scan wirelength 6.46% against 5% (R36; 6.45% in R33): the chain links
  take 3.46% and the scan enable tree 3.00% of the routed signal wire,
  each near its floor for 8,192 scan flops, after three attempts (link-cost chain order, an
  unbalanced placement-driven enable tree, the order taken again after the
  clock tree). It stands in `signoff/pending`.
- The kit's extra DRC rules are not run, as at any release over 10,000
  cells; eight data pins of the two small macros are tied low, so their
  stuck-at-0 faults cannot be tested; the TAP has no boundary-scan register
  and its IDCODE has manufacturer field 0.
- The sample buffer mutant `smp_buffer.sv:60` (the held flag left out of
  reset) survives the top-level bench in the sign-off draw, in
  `g_channel[6]`, although channel 6 now carries traffic: it shows only when
  a reset falls in the cycle in which a channel's buffer holds a word, which
  no run times. The sample buffer's unit bench kills it.
- Global routing of R36 (and of its rebuilds, R37 and R40) ends one track
  over the adjusted capacity on one Metal1 edge, where the router still has
  free tracks; detailed routing ends with no violation.
- The ECO's design file (`eco/design.json`) names the build folder's paths
  (`build/flow/...`), so the ECO's sign-off runs only with the default
  build folder.
- The sign-off command's frozen check counts six nets rerouted by the ECO,
  where the ECO stage changed the wiring of five nets in the DEF; the sixth
  was not identified.
- The hand-off views of release 1.2 are built and checked (R40), but the
  layout pictures in `doc/` are release 1.1's.
