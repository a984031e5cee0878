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

<img src="doc/layout.png" alt="Routed layout of release 2.1" width="320">

## Status

Release 2.1 is commit 951c85e, with the RTL frozen at commit c3f197a: four
repairs of release 2.0 (a BIST run no longer starts again after rst_n,
stale windows are judged however far behind they are, a stale skip adds its
full size to LOST_SAMPLES, and drops while clk is stopped are counted up to
255), with IDCODE 0x3A1D0001, on new masks. It is **not signed off**: R54,
`make signoff` from a clean checkout of commit 5ab63b1, whose RTL and flow
steps are the release's, passed 27 checks and left only the 'tool:' routing
item open (SIGNOFF OPEN). The own checks pass but for the scan wirelength
share. The release bars (R56, `--release`) on R54's layout rebuilt at the
release commit passed 28 checks, the record check among them, and failed on
that 'tool:' item alone. Every figure below is from R54;
`runs/r52_r56_release_2_1.rst` has the record.

## Targets and results

The next table gives each target of the specification against release
2.1's figure. Sign-off figures come from R54, `make signoff` on a clean
checkout (`runs/signoff.csv`), and the project's own figures from the checks
of the same run.

| Target (specification) | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock setup at the slow corner, 5% OCV, 0.3 ns uncertainty, five modes | 8.695 ns, slack ≥ 0 | +0.872 ns | R54 sign-off | met |
| Hold at the fast corner, five modes | slack ≥ 0 | +0.075 ns | R54 sign-off | met |
| clk insertion delay (slow) | < 3.5 ns | 3.157 ns in every mode | R54 | met |
| clk skew (slow, OCV), every sink, macro clock pins included | < 0.6 ns | 0.559 ns in every mode; the two hclk divider registers, clocked early on purpose, at 1.49 to 1.65 ns | R54 | met |
| hclk, smp_clk and tck insertion delay and skew | < 3.5 ns, < 0.6 ns | 2.996 and 0.039 ns; 1.751 and 0.169 ns; 2.950 and 0.216 ns | R54 | met |
| Sample link 9 ns, host link 15 and 16 ns, TAP 20 and 22 ns, extest board pins 20 and 10 ns | sign-off timing | slack ≥ 0 in every mode and corner (99 of 99 slack items) | R54 sign-off | met |
| tdo against the rising edge of tck | reported | −4.675 ns (+20.325 ns at the falling strobe): 17.3 ns left for a board at 20 MHz, 22 ns held up to 16.8 MHz | R54 | reported |
| IEEE 1149.1 boundary scan: SAMPLE/PRELOAD, EXTEST, CLAMP, BYPASS, IDCODE | every system pin | 26 cells; EXTEST from the BSDL passes 26 of 26 on the final netlist and the hand-off netlist; the bench's four boundary-scan tests pass on the RTL and on the netlists | R54, R55 | met |
| Scan: eight chains within one flop | 1 flop | 1,039 to 1,040 flops | R54 | met |
| Scan nets' share of routed signal wirelength | < 5% | 6.81% | R54 | **missed** |
| Memory BIST: twelve macros, under 50,000 cycles, through the TAP, final netlist | 50,000 | 30,865 cycles, 12 of 12 pass | R54 | met |
| Memory functional ports in scan (own target) | every macro | 12 of 12 in 40 patterns | R54 | met |
| Hold buffers | < 8% of cell area | 2.64% | R54 | met |
| Utilization, square die | 52% | 52.50%, 2,782.08 um square, spares included | R54 | met |
| Die area (locked goal) | ≤ 7,739,970 um² | 7,739,969 um² | R54 sign-off | met |
| Static IR drop at the workload (sign-off, 2% / 1.25) | 1.6% | 0.222% at 32.9 mW | R54 sign-off | met |
| Static IR drop at 1.25 times the heavier of workload and BIST power | 2% | 0.354% VDD, 0.368% VSS (BIST) | R54 | met |
| 1,024-point window, eight channels at 500 ksps | 5,800 cycles | 5,711 cycles | R54 bench | met |
| Lost samples, sample rate taken in (locked goals) | 0, ≥ 4,000 ksps | 0, 4,003 ksps | R54 bench | met |
| DRC, LVS, antennas | no marker | DRC 0 (the kit's extra rules not run), LVS 26 of 26, antennas pass | R54 sign-off | met |
| Routing on Metal1 to Metal5 | no wire above Metal5 | no wire on TopMetal1 or TopMetal2; the sign-off item is open (tool) | R54 | met, tool item open |
| Bench, gate-level runs, coverage, mutants | sign-off bars | 17 of 17 bench items (12 runs), 24 of 24 gate-level items, 99.25% lines and 98.04% branches, mutants 93.3% and 95% of the draws caught | R54 sign-off | met |
| Spare cells (own target) | about 1% of the cells | 40 groups, 560 cells, all free | R54 | met |
| Cells | about 33,000 | 42,427 after synthesis (8,407 registers), 54,957 placed and 560 spares | R54 | over estimate |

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
| 2.1 | 951c85e | four functional repairs, IDCODE 0x3A1D0001, spur rule and delay cells in hold repair, all layers | `runs/r52_r56_release_2_1.rst` |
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
  R54 with command version 1.6d. Every release fails the release bars on it.
- **Scan wirelength**: 6.81% against 5% (R54), after three attempts; chain
  links and the enable tree are each near their floor for 8,316 scan flops.
- Up to release 1.2 the clock figures were taken without wires: with wires,
  clk skew was 0.599 to 0.670 ns and hclk insertion about 4.1 ns, so those
  releases missed both limits (`runs/r43_r49_release_2_0.rst`, Clock skew).
  Release 2.0 missed the clk skew limit in capture and shift (0.665 ns).
- Mutants that survive the top-level bench: `decoder.sv:416` is proved
  equal by a sequential miter, `det_track.sv:376`, new with release 2.1, by
  the equivalence check (both in `make mutant-proofs`), and
  `smp_buffer.sv:60` is killed by the sample buffer's unit bench.
- Not covered by a test: a BIST run together with EXTEST, and leaving EXTEST
  in the wrong order; the interface specification gives both outcomes.
- The kit's extra DRC rules are not run; eight data pins of the two small
  macros are tied low; the IDCODE's manufacturer field is 0.
- Global routing ends one track over on one edge, with no detailed routing
  violation. The spare groups' places in the integration notes are R36's.
- The ECO trial patches `tests/cases/eco_trial_idcode_v3_*.patch` were
  written for release 2.0's base and run at commit 96584da (`make
  eco-trial`); release 2.1's RTL already carries IDCODE version 0x3, so they
  do not apply to it.
