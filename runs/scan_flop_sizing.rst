Scan flops that repair could not size
=====================================

With the RTL of 08:17 the partition missed core_clk at placement:

.. code-block:: text

      max  slow  core_clk   wns    -13.5 ps  tns      -31.4 ps       4 failing

    Startpoint: u_datapath.u_bin_multiply.coefficient_address[0]$_DFF_P_
    Endpoint: u_datapath.u_bin_multiply.coefficient_value[9]$_DFFE_PP_
         3   19.2  248.6  149.8  149.8 ^ ...coefficient_address[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        11   17.3   59.5  115.7  265.5 ^ place3989/Y (BUFx6f_ASAP7_75t_R)
        16   28.6   83.5   70.8  336.3 ^ place3966/Y (BUFx6f_ASAP7_75t_R)
        58   50.1  133.9  113.4  449.6 ^ place3953/Y (BUFx6f_ASAP7_75t_R)
        17   13.8  109.0  108.3  558.0 ^ place3952/Y (BUFx2_ASAP7_75t_R)
    ...                                   nine cells of the 128-word select
                             -13.5   slack (VIOLATED)

One address bit selects among all 2,048 bits of the coefficient table. The
launching flop stayed at SDFHx1 and took 150 ps with a 249 ps slew, and the
buffer tree after it 408 ps, because the platform's list of cells that
repair must not use contains ``SDF*``. That list protects synthesis from
mapping plain flops to scan flops, which ``dfflibmap`` never does anyway,
since a scan flop's function differs.

Fix: the flow's list keeps the platform's entries except ``SDF*``. Repair
then sized 119 of the 7,074 scan flops (x2 to x4, some in RVT), and the
coefficient select passes.

===================================== ============== ==============
str_lane, slow corner                 SDF* barred    SDF* sizable
===================================== ============== ==============
core_clk setup WNS                    -13.5 ps       -4.9 ps
core_clk setup TNS                    -31.4 ps       -5.1 ps
failing endpoints                     4              2
scan flops above x1                   0              119
===================================== ============== ==============

What is left for the RTL owners: two endpoints of the per-bin multiply,
``u_datapath.u_bin_multiply.data_bin[6]`` to ``u_im_product.kept[55]``
(16 cells, -4.9 ps) and to ``u_re_product.kept[11]`` (15 cells, -0.2 ps).
Both are within the -50 ps allowed at placement. The coefficient select
(14 to 15 cells behind a 2,048-load address) and this product are the
paths to pipeline or duplicate if the clock tree or routing costs more.
