Run r12: worst paths by class
=============================

``make path-classes`` times the routed layout of r11 (commit f1508eb) in
each mode at SS and at FF, one corner to a session, with the parasitics
that sign-off extracted from the same layout, and sorts every endpoint's
worst path into a class by its start and end: scan (scan ports and scan
data pins), port, crossing (into a synchronizer's first stage or a reset's
catch flop), macro read (from a RAM or register file), macro input, coefficient
fan-out (from the coefficient registers at the multiplier groups),
multiplier (into or out of a multiplier's stages) and other register
logic.  Its worst func setup at SS (+23.9 ps) and hold at FF (+13.5 ps)
agree with sign-off's +24.2 ps and +13.5 ps on that layout.  The register
name suffixes that synthesis adds are left out below.

Setup at SS in func
-------------------

.. code-block:: text

   Worst 20 setup endpoints
    slack ps  class                 startpoint -> endpoint
        23.9  multiplier            u_pipe1.u_fd.sample_i_q[2][1]/QN -> u_pipe1.u_fd.g_tap[2].u_mult_i.low_q[17]/D
        24.8  multiplier            u_pipe1.u_fd.sample_i_q[2][1]/QN -> u_pipe1.u_fd.g_tap[2].u_mult_i.low_q[16]/D
        25.0  multiplier            u_pipe1.u_image.g_tap[1].u_mult_re_i.low_q[6]/QN -> u_pipe1.u_image.g_tap[1].u_mult_re_i.product_q[25]/D
        26.7  multiplier            u_pipe0.u_image.g_tap[0].u_mult_im_q.low_q[6]/QN -> u_pipe0.u_image.g_tap[0].u_mult_im_q.product_q[25]/D
        29.7  multiplier            u_pipe0.u_image.g_tap[1].u_mult_re_i.low_q[6]/QN -> u_pipe0.u_image.g_tap[1].u_mult_re_i.product_q[25]/D
        29.9  multiplier            u_pipe0.u_image.band_q/QN -> u_pipe0.u_image.g_tap[1].u_mult_re_i.low_q[19]/D
        31.7  multiplier            u_pipe0.u_image.band_q/QN -> u_pipe0.u_image.g_tap[1].u_mult_re_i.low_q[20]/D
        32.1  multiplier            u_pipe0.u_image.band_q/QN -> u_pipe0.u_image.g_tap[1].u_mult_re_i.low_q[18]/D
        32.6  multiplier            u_pipe0.u_fd.sample_q_q[5][1]/QN -> u_pipe0.u_fd.g_tap[5].u_mult_q.low_q[16]/D
        32.6  multiplier            u_pipe0.u_fd.sample_q_q[5][1]/QN -> u_pipe0.u_fd.g_tap[5].u_mult_q.low_q[17]/D
        32.8  multiplier            u_pipe0.u_image.last_b_q_q[0]/QN -> u_pipe0.u_image.g_tap[1].u_mult_re_q.low_q[20]/D
        32.9  multiplier            u_pipe1.u_fd.sample_i_q[2][6]/QN -> u_pipe1.u_fd.g_tap[2].u_mult_i.high_q[15]/D
        33.1  coefficient fan-out   u_pipe0.u_image.coefficient_q[6][19]/QN -> u_pipe0.u_image.g_tap[0].u_mult_im_q.high_q[18]/D
        33.1  multiplier            u_pipe0.u_image.last_b_q_q[0]/QN -> u_pipe0.u_image.g_tap[1].u_mult_re_q.low_q[19]/D
        33.7  multiplier            u_pipe1.u_fd.sample_q_q[2][6]/QN -> u_pipe1.u_fd.g_tap[2].u_mult_q.high_q[15]/D
        34.4  multiplier            u_pipe0.u_fd.sample_i_q[4][1]/QN -> u_pipe0.u_fd.g_tap[4].u_mult_i.low_q[17]/D
        34.4  multiplier            u_pipe0.u_fd.sample_i_q[4][1]/QN -> u_pipe0.u_fd.g_tap[4].u_mult_i.low_q[16]/D
        36.1  multiplier            u_pipe1.u_fd.sample_q_q[3][1]/QN -> u_pipe1.u_fd.g_tap[3].u_mult_q.low_q[16]/D
        36.1  multiplier            u_pipe1.u_fd.sample_q_q[3][1]/QN -> u_pipe1.u_fd.g_tap[3].u_mult_q.low_q[17]/D
        36.6  multiplier            u_pipe1.u_image.band_q/QN -> u_pipe1.u_image.g_tap[1].u_mult_im_q.low_q[19]/D

.. code-block:: text

   Worst setup path of each class (14677 endpoints)
   class                 endpoints   slack ps  endpoint
   scan                       6769      492.2  u_pipe0.u_fd.tap_q[1][131]/SI
   port                        433      161.3  u_trigger.port_phase_q[9]/D
   crossing                     80      579.6  u_elastic2.u_req_sync.stage1_q/D
   macro read                  266      483.0  u_regs.staging_q[126]/D
   macro input                 772       50.3  u_pipe1.u_ram.u_macro/addr_in[5]
   coefficient fan-out        1049       33.1  u_pipe0.u_image.g_tap[0].u_mult_im_q.high_q[18]/D
   multiplier                 2112       23.9  u_pipe1.u_fd.g_tap[2].u_mult_i.low_q[17]/D
   register logic             3196       38.5  u_pipe0.u_image.out_q_q[2]/D

The 20 worst setup endpoints are all in the pair pipes: 19 multiplier
paths, from the sample and partner registers into a multiplier's first
stage or from its first stage into its product register, and one
coefficient fan-out path at +33.1 ps.  No class holds less than 15 ps of
setup margin: the least is the multiplier class with +23.9 ps, then
coefficient fan-out with +33.1 ps and the other register logic with
+38.5 ps.  The macro inputs have +50.3 ps, the ports +161.3 ps, and the
crossings, whose bound is the 800 ps of the Gray pointer budget, +579.6 ps.

Hold at FF in func
------------------

.. code-block:: text

   Worst 20 hold endpoints
    slack ps  class                 startpoint -> endpoint
        13.5  scan                  u_pipe0.u_fd.g_tap[5].u_mult_q.low_q[0]/QN -> u_pipe0.u_fd.g_tap[5].u_mult_i.high_q[16]/SI
        13.8  scan                  u_pipe0.u_image.g_tap[1].u_mult_re_q.low_q[7]/QN -> u_pipe0.u_image.g_tap[1].u_mult_im_i.product_q[3]/SI
        13.8  scan                  u_pipe0.u_fd.g_tap[3].u_mult_i.product_q[11]/QN -> u_pipe0.u_fd.g_tap[3].u_mult_q.product_q[2]/SI
        13.9  scan                  u_pipe0.u_image.coefficient_q[3][43]/QN -> u_pipe0.u_image.coefficient_q[2][31]/SI
        13.9  scan                  u_pipe0.u_fd.sample_q_q[3][3]/QN -> u_pipe0.u_fd.sample_q_q[5][2]/SI
        13.9  scan                  u_pipe1.u_fd.tap_q[1][74]/QN -> u_pipe1.u_fd.tap_q[0][116]/SI
        14.1  scan                  u_pipe0.u_fd.sample_q_q[5][5]/QN -> u_pipe0.u_fd.sample_q_q[5][1]/SI
        14.2  scan                  u_pipe0.u_image.g_tap[1].u_mult_re_q.high_q[2]/QN -> u_pipe0.u_image.g_tap[0].u_mult_re_i.low_q[3]/SI
        14.2  scan                  u_pipe1.u_image.g_tap[1].u_mult_im_i.high_q[2]/QN -> u_pipe1.u_image.coefficient_q[6][43]/SI
        14.2  scan                  u_pipe0.u_image.coefficient_q[3][37]/QN -> u_pipe0.u_image.coefficient_q[4][44]/SI
        14.2  scan                  u_pipe0.u_image.coefficient_q[6][46]/QN -> u_pipe0.u_image.coefficient_q[6][45]/SI
        14.3  scan                  u_pipe0.u_image.own_i_q[7][7]/QN -> u_pipe0.u_image.g_tap[1].u_mult_re_q.product_q[24]/SI
        14.3  scan                  u_pipe1.u_fd.coefficient_q[0][4]/QN -> u_pipe1.u_fd.coefficient_q[0][6]/SI
        14.4  scan                  u_pipe1.u_fd.tap_q[0][78]/QN -> u_pipe1.u_fd.tap_q[0][101]/SI
        14.4  scan                  u_pipe0.u_image.last_b_i_q[2]/QN -> u_pipe0.u_image.g_tap[1].u_mult_re_q.low_q[16]/SI
        14.5  scan                  u_pipe1.u_fd.tap_q[0][108]/QN -> u_pipe1.u_fd.sample_i_q[4][4]/SI
        14.5  scan                  u_pipe0.u_fd.sample_q_q[3][2]/QN -> u_pipe0.u_fd.sample_q_q[5][3]/SI
        14.6  scan                  u_pipe0.u_image.coefficient_q[4][45]/QN -> u_pipe0.u_image.coefficient_q[2][37]/SI
        14.6  scan                  u_pipe1.u_fd.sample_i_q[0][2]/QN -> u_pipe1.u_fd.g_tap[0].u_mult_i.product_q[19]/SI
        14.6  scan                  u_pipe1.u_image.coefficient_q[2][7]/QN -> u_pipe1.u_image.coefficient_q[2][23]/SI

.. code-block:: text

   Worst hold path of each class (14597 endpoints)
   class                 endpoints   slack ps  endpoint
   scan                       6769       13.5  u_pipe0.u_fd.g_tap[5].u_mult_i.high_q[16]/SI
   port                        357       18.2  u_regs.ar_held_q/D
   crossing                     20       18.0  u_core_reset.catch_q[1]/D
   macro read                    0          -
   macro input                 776       20.5  u_elastic2.u_rf.u_macro/waddr_in[2]
   coefficient fan-out        1598       21.7  u_pipe0.u_image.coefficient_q[5][3]/D
   multiplier                 1554       19.5  u_pipe0.u_image.g_tap[0].u_mult_re_i.product_q[6]/D
   register logic             3523       20.1  u_deskew.sticky_clear_q[3]/D

The 20 worst hold endpoints are scan data pins, each fed by the chain's
previous flop a few microns away, with 13.5 to 14.6 ps against the 10 ps
uncertainty.  Functional hold is at least +18.0 ps (a reset catch flop,
then the register ports at +18.2 ps).  A class is given by its endpoints'
worst paths, so the macro reads show no endpoint at FF: every register that
a RAM feeds has a worse hold path from another register.

At a 10% faster clock
---------------------

At 909 ps every path would lose 91 ps, and the multiplier (+23.9 ps),
coefficient fan-out (+33.1 ps), register logic (+38.5 ps) and macro input
(+50.3 ps) classes would miss.  The first change would be in the
multipliers, where most of the worst paths are: repair with SLVT cells on
those paths, since SLVT is 7.7% of the cells against the 35% ceiling and
costs leakage but no latency, and then a third multiplier stage, which
costs one cycle of the latency (measured at 20 against the bound of 20,
so it would first need a cycle taken out elsewhere, for example the coarse
delay's bypass register).  The coefficient fan-out comes next: one more
copy of the last coefficient register beside each group of multipliers, so
that no register drives across half the pipe.  The macro inputs (address
of the coefficient RAM from the phase accumulator, in one cycle by the
specification) would need the RAM's address register moved to its pins,
which the plan's latency rule for the accumulator does not allow, so this
path sets the limit of the present architecture.

Both reports at FF and the shift-mode reports are in ``build/scripts`` after
``make path-classes``; in shift mode at 100 MHz every setup path has more
than 350 ps, and hold is the same as in func.
