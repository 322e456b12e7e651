g900-01: release 1.3's layouts timed at the speed grade's period
================================================================

The plan of release 1.4 (floorplan document, Speed grade g900) lists what fails or comes near when
release 1.3 runs at a core period of 1,110 ps.
This run times release 1.3's final layouts at that period with the project's own scripts; no
layout was made.

Inputs
------

1. Layouts: release 1.3's final partition and top of the clean build top-pr-09 (partition DEF
   31088fe53a45, top DEF 8ff60bb512e6), in build/eco1.
2. Scripts: ``tests/flat_timing/run.sh top`` and ``tests/crossings/run.sh top`` at commit 5359df3,
   own extraction of the final DEFs (as top-pr-09's reports), ``TCEQ_DSP_PERIOD_PS=1110``, func
   and shift at SS and FF.
3. A first pass at 1,111 ps read sign-off's parasitics instead; its figures mixed two extractions
   (design review S5) and are not used.

Results
-------

Flat timing, slack in ps (every path; register to register in brackets):

==============  ====================  ======================  ===========================================
clock           top-pr-09, 1,250 ps   same layout, 1,110 ps   worst path at 1,110 ps
==============  ====================  ======================  ===========================================
clk_dsp, SS     +83.4 (+176.2)        -0.6 (+36.2)            scan_out[8] from u_sc2/sample_data[13];
                                                              register to register: u_sc7/u_fir
                                                              product_im[12] from g_tap[2]
clk_half, SS    +457.9                +317.9                  u_hist.rst_half_n from u_clk.rst_top_n
clk_half_scN,   +315.2 (+390.3)       +231.2 (+250.3)         u_sc1 scan_in[7] to u_lms; register to
SS                                                            register: restore_notice to u_lms
clk_qtr, SS     +661.6                +521.6                  u_gear.dec_valid[3] from u_clk.rst_top_n
hclk, SS        +745.2                +745.2                  ahb_size[1] to u_ahb.ahb_rdata[12]
hold, FF        +3.4                  +3.4                    unchanged
shift, SS       +4,765.2              +4,765.2                unchanged
==============  ====================  ======================  ===========================================

Crossing table at 1,110 ps: 36 of 36 pass; the worst setup is the top's clk_half to clk_dsp
(+181.9 ps at SS, 295 paths), the worst hold +5.3 ps at FF.

Flat timing fails one path: ``scan_out[8]`` in mode func, -0.6 ps at SS.
Its top side is a chain of eleven BUFx2 slew buffers from the partition's pin to the south edge;
the port keeps the constraints' 40% of the core period (444.0 ps) outside.

Decided
-------

1. Release 1.3's layout does not meet 1,110 ps by 0.6 ps at one port; a new implementation at the
   grade's period is needed, as planned.
2. The plan's table takes these figures, one extraction in both columns.
