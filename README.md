# Alnwick-DEMOD

Alnwick-DEMOD is an eight-channel chirp spread-spectrum gateway demodulator
in IHP SG13G2. It takes channelized 8-bit complex baseband from a
down-converter on a 50 MHz source-synchronous byte link, searches every
channel at spreading factors 7 to 10 at once, decodes the packets it finds
(dechirp, radix-2 transform, max-log soft values, diagonal deinterleaving,
soft Hamming decoding, CRC) and sends block and status records to a host on
a valid/ready byte link. The core runs at 115 MHz. The chip is one flat
level, `alnwick_demod`: a 52-pad ring around `demod_core`, with twelve SRAM
macros, 144 clock gates, scan, memory BIST and an IEEE 1149.1 TAP with a
26-cell boundary-scan register.

<img src="doc/layout.png" alt="Routed layout of release 2.0" width="320">

## Status

Release 2.0 is commit 96584da, with the RTL frozen at commit 66f9a6c: the
boundary-scan register with SAMPLE/PRELOAD, EXTEST and CLAMP and IDCODE
0x2A1D0001, on new masks. It is **not signed off**: R46, `make signoff` from
a clean checkout, passed 26 checks and failed the clocks check on the hclk
divider (listed as clocked apart since, and passing alone on R46's layout)
and the 'tool:' routing item. The release bars on the same build (R49,
`--release`) passed 28 checks, the clocks and record checks among them,
and failed on that 'tool:' item alone. The own checks miss the scan
wirelength and the capture-mode clk skew. Every figure below is from R46.

The RTL on main (commit c3f197a) repairs four faults of release 2.0 (a BIST
run restarting after rst_n, stale windows aliased at 65,536 samples, the
stale skip count clamped at 4,095, drops while clk is stopped counted modulo
256), with IDCODE 0x3A1D0001. It has trial layouts only (R50, R51 in
`runs/r50_r51_repairs_2_1.rst`), no sign-off run, and is not a release.

## Targets and results

The next table gives each target of the specification against release
2.0's figure. Sign-off figures come from R46, `make signoff` on a clean
checkout (`runs/signoff.csv`), and the project's own figures from the checks
of the same run; `runs/r43_r49_release_2_0.rst` has the record.

| Target (specification) | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock setup at the slow corner, 5% OCV, 0.3 ns uncertainty, five modes | 8.695 ns, slack ≥ 0 | +0.961 ns | R46 sign-off | met |
| Hold at the fast corner, five modes | slack ≥ 0 | +0.039 ns | R46 sign-off | met |
| clk insertion delay (slow) | < 3.5 ns | 2.959 ns (func, bist, extest), 3.134 ns (capture, shift) | R46 | met |
| clk skew (slow, OCV), every sink, macro clock pins included | < 0.6 ns | 0.460 ns in func, bist and extest; **0.665 ns in capture and shift**; the two hclk divider registers, clocked early on purpose, at 1.45 to 1.61 ns | R46 | **missed in capture and shift** |
| hclk, smp_clk and tck insertion delay and skew | < 3.5 ns, < 0.6 ns | 2.968 and 0.036 ns; 1.605 and 0.263 ns; 3.030 and 0.226 ns | R46 | met |
| Sample link 9 ns, host link 15 and 16 ns, TAP 20 and 22 ns, extest board pins 20 and 10 ns | sign-off timing | slack ≥ 0 in every mode and corner (99 of 99 slack items) | R46 sign-off | met |
| tdo against the rising edge of tck | reported | −4.826 ns (+20.174 ns at the falling strobe): 17.2 ns left for a board at 20 MHz, 22 ns held up to 16.7 MHz | R46 | reported |
| IEEE 1149.1 boundary scan: SAMPLE/PRELOAD, EXTEST, CLAMP, BYPASS, IDCODE | every system pin | 26 cells; EXTEST from the BSDL passes 26 of 26 on the final netlist and the hand-off netlist; the bench's four boundary-scan tests pass on the RTL and, in the sign-off runs, on the netlists | R46, R47 | met |
| Scan: eight chains within one flop | 1 flop | 1,024 flops each | R46 | met |
| Scan nets' share of routed signal wirelength | < 5% | 6.48% | R46 | **missed** |
| Memory BIST: twelve macros, under 50,000 cycles, through the TAP, final netlist | 50,000 | 30,865 cycles, 12 of 12 pass | R46 | met |
| Memory functional ports in scan (own target) | every macro | 12 of 12 in 40 patterns | R46 | met |
| Hold buffers | < 8% of cell area | 5.23% | R46 | met |
| Utilization, square die | 52% | 52.98%, 2,782.08 um square, spares included | R46 | met |
| Die area (locked goal) | ≤ 7,739,970 um² | 7,739,969 um² | R46 sign-off | met |
| Static IR drop at the workload (sign-off, 2% / 1.25) | 1.6% | 0.218% at 33.1 mW | R46 sign-off | met |
| Static IR drop at 1.25 times the heavier of workload and BIST power | 2% | 0.343% VDD, 0.370% VSS (BIST) | R46 | met |
| 1,024-point window, eight channels at 500 ksps | 5,800 cycles | 5,711 cycles | R46 bench | met |
| Lost samples, sample rate taken in (locked goals) | 0, ≥ 4,000 ksps | 0, 4,003 ksps | R46 bench | met |
| DRC, LVS, antennas | no marker | DRC 0 (the kit's extra rules not run), LVS 26 of 26, antennas pass | R46 sign-off | met |
| Routing on Metal1 to Metal5 | no wire above Metal5 | no wire on TopMetal1 or TopMetal2; the sign-off item is open (tool) | R46 | met, tool item open |
| Bench, gate-level runs, coverage, mutants | sign-off bars | 12 runs, 24 of 24 gate-level items, 99.23% lines and 97.99% branches, mutants 28 of 30 and 20 of 20 | R46 sign-off | met |
| Spare cells (own target) | about 1% of the cells | 40 groups, 560 cells, all free | R46 | met |
| Cells | about 33,000 | 42,031 after synthesis (8,283 registers), 59,416 placed and 560 spares | R46 | over estimate |

## Building

The flow needs the tools listed with their versions and steps in
[tools/README.rst](tools/README.rst), the IHP SG13G2 kit in `$PDK_ROOT`,
and the installed sign-off command `signoff`, which is the project's
sign-off; only its SIGNOFF PASS counts as signed off.

| Target | What it does |
|---|---|
| `make ci` | what CI runs: the case check, the sign-off command's lock, design, bench, coverage and mutant checks, the flow through the scan stitch with its checks, the equivalence proof, the early sign-off, the floorplan checks, the unit testbenches, the BSDL read-back and the mutant proofs, with their failing cases |
| `make synth`, `make place`, `make final` | synthesis, the layout stages through placement repair, and on to the final views and GDS |
| `make signoff` | every stage to the final views, the sign-off command and the own checks; while `eco/` holds a patch, the metal-only ECO on those views and both on the ECO's layout |
| `make checks`, `make checks-cases` | the own checks on the final netlist and database (scan shift, memory ports, four-state reset, BIST, boundary-scan EXTEST from the BSDL, layout figures, tdo, BIST IR, spare cells), and each failing on its bad input |
| `make handoff`, `make handoff-check` | GDS, netlists, LEF, Liberty and SPEF for each corner, SDC for each of the five modes, scan chains and the BSDL description, and their checks |
| `make eco-trial` | a trial patch kept outside `eco/` through the ECO stage and the frozen check on a copy of the base |
| `make unit-tests-all`, `make mutant-proofs` | the unit testbenches and the proofs of the surviving mutants |
| `make picture` | the routed picture in `doc/` |

`build/` holds every generated file and is never committed. Each layout
stage writes its database under `build/flow/STAGE/` and reruns only when
the content of its inputs changes.

## Releases

| Release | Commit | Change | Record |
|---|---|---|---|
| 2.0 | 96584da | boundary-scan register, IDCODE 0x2A1D0001, clock tree fixes, all layers | `runs/r43_r49_release_2_0.rst` |
| 1.2 | 38c6cc7 | IDCODE version 0x1 as a metal-only ECO on release 1.1 | `runs/r39_r42_release_1_2.rst` |
| 1.1 | c915950 | eight-channel cases, 40 spare cell groups | `runs/r36_r38_release_1_1.rst` |
| 1.0 | 216bb12 | first release | `runs/r28_release.rst` |

An earlier release is rebuilt from its own commit: `git checkout 38c6cc7`
and `make signoff` in an empty build folder rebuild release 1.1's layout and
apply release 1.2's ECO, as R40 did.

## Open items

- **Routing check, top layer** (tool): the sign-off command counts the 32
  ports on the pads' TopMetal2 bond pins as nets above Metal5; no routed wire
  lies above Metal5 (`make check-route-layers`). Seen in every release, last in
  R46 with command version 1.6d. Every release fails the release bars on it.
- **clk skew in capture and shift**: 0.665 ns against 0.6 ns (R46). The test
  branch of the sample-clock multiplexer lands 0.33 ns late, and the spur
  rule lengthens only an early branch. Timing is met in both modes.
- **Scan wirelength**: 6.48% against 5% (R46), after three attempts; chain
  links and the enable tree are each near their floor for 8,192 scan flops.
- **R46's clocks check** failed on the hclk divider before it was listed as
  clocked apart; with the entry the clocks check passed in R49 on R46's
  build, but no full run from a clean checkout of the final commit has run.
- Up to release 1.2 the clock figures were taken without wires: with wires,
  clk skew was 0.599 to 0.670 ns and hclk insertion about 4.1 ns, so those
  releases missed both limits (`runs/r43_r49_release_2_0.rst`, Clock skew).
- Not covered by a test: a BIST run together with EXTEST, and leaving EXTEST
  in the wrong order; the interface specification gives both outcomes.
- The kit's extra DRC rules are not run; eight data pins of the two small
  macros are tied low; the IDCODE's manufacturer field is 0.
- The mutant `smp_buffer.sv:60` survives the top-level bench and is killed by
  the sample buffer's unit bench. Global routing ends one track over on one
  Metal1 edge, with no detailed routing violation.
- The BSDL description in R47's hand-off carries R36's tdo figures in a
  comment; its generator carries R46's. The spare groups' places in the
  integration notes are R36's.
