.. ==========================================================================
.. integration_tables_7lanes.rst -- layout figures of the integration notes
.. ==========================================================================
.. Generated from run r10b by scripts/integration_tables.py
.. (make integration-tables). Edit the script, not this file.
.. Inputs and the first 16 digits of their SHA-256:
..   abstract       build/7lanes/views/spur_canceller_7lanes.lef fafcb004ff3d8286
..   Liberty, slow  build/7lanes/views/spur_canceller_7lanes_func_slow.lib 0249ad48a744754a
..   Liberty, fast  build/7lanes/views/spur_canceller_7lanes_func_fast.lib 24b829625b450378
..   netlist        build/7lanes/flow/orfs/results/asap7/spur_canceller/base/6_final.v 2f98422165c3c65b
..   parasitics     build/7lanes/flow/orfs/results/asap7/spur_canceller/base/6_final.spef d4435d21e4e3c1c4
..   constraints    constraints/spur_canceller.func.sdc 506e0760bd252ef4

.. run-begin

.. |layout_run| replace:: r10b

.. run-end

.. pins-begin

======================  ===  =====  =====  ==================  ================
Pins                    Dir  Edge   Layer  Position um         Width x depth um
======================  ===  =====  =====  ==================  ================
``ref_tlast``           in   north  M5     60.732              0.024 x 0.084
``ref_tready``          out  north  M5     63.804              0.024 x 0.084
``ref_tuser``           in   north  M5     66.828              0.024 x 0.084
``ref_tvalid``          in   north  M5     69.900              0.024 x 0.084
``ref_tdata[13:0]``     in   north  M5     72.972 to 112.716   0.024 x 0.084
``clk``                 in   north  M5     115.212             0.024 x 0.084
``rst_n``               in   north  M5     117.228             0.024 x 0.084
``ref_tdata[31:14]``    in   north  M5     119.772 to 171.756  0.024 x 0.084
``rx_tready``           out  west   M4     2.316               0.024 x 0.084
``rx_tvalid``           in   west   M4     2.652               0.024 x 0.084
``rx_tdata[31:0]``      in   west   M4     2.988 to 13.116     0.024 x 0.084
``rx_tdata[63:32]``     in   west   M4     47.436 to 57.612    0.024 x 0.084
``clean_tlast``         out  east   M4     2.364               0.024 x 0.084
``clean_tready``        in   east   M4     2.796               0.024 x 0.084
``clean_tuser``         out  east   M4     3.228               0.024 x 0.084
``clean_tvalid``        out  east   M4     3.660               0.024 x 0.084
``clean_tdata[29:0]``   out  east   M4     4.092 to 16.620     0.024 x 0.084
``clean_tdata[63:30]``  out  east   M4     51.036 to 65.292    0.024 x 0.084
``scan_in[31:0]``       in   south  M5     3.036 to 112.716    0.024 x 0.084
``scan_out[31:0]``      out  south  M5     4.812 to 114.444    0.024 x 0.084
``scan_en``             in   south  M5     116.220             0.024 x 0.084
``scan_in[63:32]``      in   south  M5     117.996 to 227.676  0.024 x 0.084
``scan_out[63:32]``     out  south  M5     119.772 to 229.404  0.024 x 0.084
======================  ===  =====  =====  ==================  ================

.. pins-end

.. supply-begin

=======  ======  =====  ======  ========  ========  ================  ==================  ==================
Net      Use     Layer  Straps  Width um  Pitch um  Span in y um      First from west um  First from east um
=======  ======  =====  ======  ========  ========  ================  ==================  ==================
``VDD``  power   M9     21      1.600     10.800    2.151 to 192.249  9.560               6.910
``VSS``  ground  M9     21      1.600     10.800    2.151 to 192.249  4.160               12.310
=======  ======  =====  ======  ========  ========  ================  ==================  ==================

.. supply-end

.. upper-layers-begin

=====  ==========  ======  ========  ========  ===========
Layer  Direction   Straps  Width um  Pitch um  Free gap um
=====  ==========  ======  ========  ========  ===========
M8     horizontal  35      1.600     5.400     3.800
M9     vertical    42      1.600     5.400     3.800
=====  ==========  ======  ========  ========  ===========

.. upper-layers-end

.. abstract-begin

==================  ====================
Item                Value
==================  ====================
Size                232.470 x 194.400 um
Symmetry            none declared
Signal pins         301
Supply pins         2
Obstruction layers  M1 to M9
==================  ====================

.. abstract-end

.. clock-begin

======================================  =============  ===========
Figure                                  SS             FF
======================================  =============  ===========
Liberty conditions                      0.63 V, 100 C  0.77 V, 0 C
``clk`` capacitance, fF                 2.744          3.201
``clk`` rise capacitance, fF            2.742          3.197
``clk`` fall capacitance, fF            2.744          3.201
arrival at the root clock buffer, ps    5.0            3.0
flops, count                            18,598         18,598
insertion to flops, min, ps             262.0          157.7
insertion to flops, mean, ps            277.8          168.2
insertion to flops, max, ps             293.1          180.4
SRAM clock pins, count                  22             22
insertion to SRAM clock pins, min, ps   279.8          166.2
insertion to SRAM clock pins, mean, ps  293.0          176.6
insertion to SRAM clock pins, max, ps   306.0          186.1
======================================  =============  ===========

.. clock-end
