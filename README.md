# Hartebeest-TCEQ

Hartebeest-TCEQ is an eight-subcarrier trellis-coded 4D equalizer and decoder for the hub receiver of a point-to-multipoint coherent DSP, in ASAP7 at 800 MHz.
Each subcarrier carries one leaf's 0.8 GBd dual-polarization 16QAM, trellis-coded at 7 bits per 4D symbol.
A partition `tceq_sc` (2x2 complex T/2 FIR, 4D subset metrics, 8-state radix-4 Viterbi decoder, delayed LMS on the 400 MHz clock) is hardened once and placed eight times in the top `tceq_top`, which holds the sample history and tap store in 17 SRAM macros, the 800-to-200 MHz gearbox, the dividers and the AHB-Lite register slave.

<img src="runs/top-pr-02-routed.png" width="320" alt="routed top: eight partitions in two rows around the SRAM spine">

The documents are in `doc/`: the specification, the interface, the floorplan and clocking plan, the design review and the integration notes.
The tools and their versions are in `tools/README.rst`.

## State

The figures come from the layouts and RTL of commit 614fef3 (top layout of run 6 of top-pr-02, partition of sc-05) and the runs named in each row; `runs/README.rst` lists the runs.
Sign-off is the machine's `signoff` command; only SIGNOFF PASS is signed off.

**Not signed off.** The partition's whole sign-off run is SIGNOFF PASS (`runs/signoff-sc-02.txt`). The top's whole run (`runs/signoff-top-02.txt`) reads SIGNOFF OPEN: it passes every check but the static IR drop, which stands in `signoff/pending` with its figures.

| target (requirements) | limit | measured | corner, run |
|---|---|---|---|
| clock | 800 MHz, 3% setup uncertainty, 10 ps hold | met: partition setup +261.7 ps, hold +5.2 ps; top setup +258.3 ps, hold +5.2 ps | SS / FF with 5% OCV, signoff-sc-02, signoff-top-02 |
| flat timing across the hierarchy | setup and hold met | setup and hold met in func and shift at SS and FF (56 of 56 items) | flat-timing on top-pr-02 run 6 |
| throughput | 44.8 Gb/s per block | 44,800 Mb/s decoded | bench run workload, RTL |
| power | - | 155.82 mW per block, partitions 10.08 mW each | TT, workload activity, signoff-top-02 |
| ACS recursion | 1 core cycle | 1 core cycle (assertion in `sc_vit`) | bench and unit tests |
| sample to updated tap | at most 28 core cycles | 20 or 21 core cycles (assertion in `tceq_sc`) | partition unit test |
| partition size | about 28,000 instances | 22,418 synthesized cells, 24,638 placed instances at TAPS = 4, the largest FIR length allowed | sc-05 |
| top's own size | about 13,000 instances | 14,211 synthesized cells; 25,309 placed instances (about 5,400 of them hold buffers) | top-pr-02 run 6 |
| utilization | 58% partition, 52% top's own area | partition 58% at the floorplan, 60.7% final; top 51.3% at the floorplan, 57.5% final | sc-05, top-pr-02 run 6 |
| channels between partitions | at most 12 um | 3.672 um | top-pr-02 run 6 |
| insertion from the clk_dsp pin | 595 ps clk_dsp, 714 ps divided | clk_dsp 345.7 ps, clk_half 345.7 ps, clk_qtr 333.5 ps (latest register); `runs/reports/clock_report-top-pr-02.txt` | SS derated, clock-report on top-pr-02 run 6 |
| skew | 100 ps in a domain and at crossing registers | 84.8 ps in clk_dsp, 80.8 ps in clk_half; at crossings 85.4 ps clk_dsp to clk_half, 45.3 ps clk_dsp to clk_qtr | SS derated, func and shift, clock-report on top-pr-02 run 6 |
| SLVT share | at most 28% of instances | 2.6% partition, 3.1% top | area-report |
| static IR drop | 3% per rail: 1.8% partition, 1.2% top | partition 0.17%; top 1.67% VDD, 1.54% VSS: **missed**, at `u_hist_y7` | TT, signoff-sc-02, signoff-top-02 |
| scan | chains inside each level, at most 2,000 flops | 36 chains, longest 1,303 flops; every chain shifts in simulation | scan-flush on the final netlists |
| crossing table | no negative slack | 40 of 40 checks met; worst setup +227.3 ps at SS (partition clk_half to clk_dsp), worst hold +8.1 ps at FF (clk_dsp to partition clk_half); `runs/reports/crossings-top-pr-02.txt` | crossings on top-pr-02 run 6 |
| divider phase | phase held through reset and realignment | 2.500 ns and 5.000 ns minimum periods, 0.625 ns high times, one phase from every counter state | divider-phase check, RTL only |

Open:
1. Static IR drop of the top: 1.67% on VDD and 1.54% on VSS at `u_hist_y7` (TT, fed at 200 pad points), against its 1.2% share. The east end of the spine carries six history SRAMs at 1.5 mW each on the M6/M7 straps; the fix is denser straps over the spine and pads nearer it. Listed in `signoff/pending`.
2. Placed size: the partition holds 24,638 instances against the 28,000 estimate at TAPS = 4, the largest FIR length allowed, so the block is 12% under its estimate (222,413 instances against 237,000). The top's own 25,309 instances (14,199 synthesized) are twice the 13,000 estimate: about 5,400 hold buffers, 700 port buffers and the clock tree. Nothing was padded or cut.
3. The divider-phase check runs on the RTL only, not yet on the final netlist.
4. A transfer in the first two hclk cycles after `hresetn` rises is ignored with an OKAY response (interface, Writes), so a master that starts at once loses that write.
5. The top's own utilization is 51.3% at the floorplan (target 52%) and 57.5% after the tree, hold repair and routing.
6. The SRAM views are typical only; paths that touch them, and their power and drop, are estimates.

Closed: both levels are routed to GDS at full size with TAPS = 4; the partition's sign-off passes every check it runs; both benches catch at least 26 of 30 drawn mutants; CI passes.

RTL freeze: declared at commit 647de2c. Later RTL changes name the report, review finding or failing test that calls for them.


## Test command

```
make ci
```

It runs the lock comparison, the model's self-test and vector check, the divider-phase check, the four-state start-up check, both levels' design, bench, coverage and mutants in sign-off, the partition through synthesis, floorplan, scan, power grid and placement with its equivalence proofs and placement checks, early sign-off of both levels, and both floorplan checks.
`.ci/run` calls it.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the whole sign-off of each.
`make reports` runs the project's own reports on the final layouts, and `make handoff` collects the hand-off views in `build/handoff/` (written; its top views were tried one at a time, the whole target has not been run).

## Needed on the machine

1. `signoff` (the sign-off command of this machine), which alone signs off.
2. The synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD for pictures, Verilator, and the ASAP7 platform of the open flow in `$FLOW_HOME`.
3. Python 3 with NumPy, for the model.
