.. ==========================================================================
.. integration_tables_hold_edit.rst -- layout figures of the integration notes
.. ==========================================================================
.. Generated from run r13c by scripts/integration_tables.py
.. (make integration-tables). Edit the script, not this file.
.. Inputs and the first 16 digits of their SHA-256:
..   abstract       build/hold_edit/views/spur_canceller_hold_edit.lef e8b565a5a7556f62
..   Liberty, slow  build/hold_edit/views/spur_canceller_hold_edit_func_slow.lib 9507605b22934856
..   Liberty, fast  build/hold_edit/views/spur_canceller_hold_edit_func_fast.lib 8ffa386011ffcc3b
..   netlist        build/hold_edit/6_final.v 076d8dd3ce69d2e4
..   parasitics     build/hold_edit/6_final.spef 8b04b055d0dda994
..   constraints    constraints/spur_canceller.func.sdc 506e0760bd252ef4

.. run-begin

.. |layout_run| replace:: r13c

.. run-end

.. pins-begin

======================  ===  =====  =====  ==================  ================
Pins                    Dir  Edge   Layer  Position um         Width x depth um
======================  ===  =====  =====  ==================  ================
``ref_tlast``           in   north  M5     57.900              0.024 x 0.084
``ref_tready``          out  north  M5     60.780              0.024 x 0.084
``ref_tuser``           in   north  M5     63.708              0.024 x 0.084
``ref_tvalid``          in   north  M5     66.588              0.024 x 0.084
``ref_tdata[13:0]``     in   north  M5     69.516 to 107.244   0.024 x 0.084
``clk``                 in   north  M5     109.692             0.024 x 0.084
``rst_n``               in   north  M5     111.708             0.024 x 0.084
``ref_tdata[31:14]``    in   north  M5     114.156 to 163.500  0.024 x 0.084
``rx_tready``           out  west   M4     2.364               0.024 x 0.084
``rx_tvalid``           in   west   M4     2.748               0.024 x 0.084
``rx_tdata[30:0]``      in   west   M4     3.180 to 15.132     0.024 x 0.084
``rx_tdata[63:31]``     in   west   M4     49.500 to 62.268    0.024 x 0.084
``clean_tlast``         out  east   M4     2.364               0.024 x 0.084
``clean_tready``        in   east   M4     2.748               0.024 x 0.084
``clean_tuser``         out  east   M4     3.132               0.024 x 0.084
``clean_tvalid``        out  east   M4     3.516               0.024 x 0.084
``clean_tdata[29:0]``   out  east   M4     3.900 to 15.132     0.024 x 0.084
``clean_tdata[63:30]``  out  east   M4     49.500 to 62.268    0.024 x 0.084
``scan_in[31:0]``       in   south  M5     2.988 to 107.340    0.024 x 0.084
``scan_out[31:0]``      out  south  M5     4.668 to 109.020    0.024 x 0.084
``scan_en``             in   south  M5     110.700             0.024 x 0.084
``scan_in[63:32]``      in   south  M5     112.380 to 216.732  0.024 x 0.084
``scan_out[63:32]``     out  south  M5     114.060 to 218.412  0.024 x 0.084
======================  ===  =====  =====  ==================  ================

.. pins-end

.. supply-begin

=======  ======  =====  ======  ========  ========  ================  ==================  ==================
Net      Use     Layer  Straps  Width um  Pitch um  Span in y um      First from west um  First from east um
=======  ======  =====  ======  ========  ========  ================  ==================  ==================
``VDD``  power   M9     20      1.600     10.800    2.151 to 183.160  9.560               6.640
``VSS``  ground  M9     20      1.600     10.800    2.151 to 183.069  4.160               12.040
=======  ======  =====  ======  ========  ========  ================  ==================  ==================

.. supply-end

.. upper-layers-begin

=====  ==========  ======  ========  ========  ===========
Layer  Direction   Straps  Width um  Pitch um  Free gap um
=====  ==========  ======  ========  ========  ===========
M8     horizontal  34      1.600     5.400     3.800
M9     vertical    40      1.600     5.400     3.800
=====  ==========  ======  ========  ========  ===========

.. upper-layers-end

.. abstract-begin

==================  ====================
Item                Value
==================  ====================
Size                221.400 x 185.220 um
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
``clk`` capacitance, fF                 9.930          10.387
``clk`` rise capacitance, fF            9.927          10.383
``clk`` fall capacitance, fF            9.930          10.387
arrival at the root clock buffer, ps    19.7           11.5
flops, count                            16,647         16,647
insertion to flops, min, ps             254.2          153.0
insertion to flops, mean, ps            270.4          162.2
insertion to flops, max, ps             290.7          175.9
SRAM clock pins, count                  20             20
insertion to SRAM clock pins, min, ps   280.9          167.2
insertion to SRAM clock pins, mean, ps  290.0          173.1
insertion to SRAM clock pins, max, ps   301.6          181.9
======================================  =============  ===========

.. clock-end
