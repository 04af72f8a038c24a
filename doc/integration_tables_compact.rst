.. ==========================================================================
.. integration_tables_compact.rst -- layout figures of the integration notes
.. ==========================================================================
.. Generated from run r14d by scripts/integration_tables.py
.. (make integration-tables). Edit the script, not this file.
.. Inputs and the first 16 digits of their SHA-256:
..   abstract       build/compact/views/spur_canceller_compact.lef c98e6ca47c76950e
..   Liberty, slow  build/compact/views/spur_canceller_compact_func_slow.lib 06a2a2e697a40ea9
..   Liberty, fast  build/compact/views/spur_canceller_compact_func_fast.lib bbbb06ba9d987224
..   netlist        build/compact/eco/6_final.v c868c9b782125734
..   parasitics     build/compact/eco/6_final.spef de885cdab17817b9
..   constraints    constraints/spur_canceller.func.sdc 506e0760bd252ef4

.. run-begin

.. |layout_run| replace:: r14d

.. run-end

.. pins-begin

======================  ===  =====  =====  ==================  ================
Pins                    Dir  Edge   Layer  Position um         Width x depth um
======================  ===  =====  =====  ==================  ================
``ref_tlast``           in   north  M5     51.804              0.024 x 0.084
``ref_tready``          out  north  M5     54.396              0.024 x 0.084
``ref_tuser``           in   north  M5     56.940              0.024 x 0.084
``ref_tvalid``          in   north  M5     59.532              0.024 x 0.084
``ref_tdata[13:0]``     in   north  M5     62.124 to 95.580    0.024 x 0.084
``clk``                 in   north  M5     97.884              0.024 x 0.084
``rst_n``               in   north  M5     99.852              0.024 x 0.084
``ref_tdata[31:14]``    in   north  M5     102.156 to 145.932  0.024 x 0.084
``rx_tready``           out  west   M4     2.316               0.024 x 0.084
``rx_tvalid``           in   west   M4     2.604               0.024 x 0.084
``rx_tdata[34:0]``      in   west   M4     2.892 to 13.068     0.024 x 0.084
``rx_tdata[63:35]``     in   west   M4     47.388 to 55.740    0.024 x 0.084
``clean_tlast``         out  east   M4     2.316               0.024 x 0.084
``clean_tready``        in   east   M4     2.604               0.024 x 0.084
``clean_tuser``         out  east   M4     2.892               0.024 x 0.084
``clean_tvalid``        out  east   M4     3.180               0.024 x 0.084
``clean_tdata[33:0]``   out  east   M4     3.468 to 13.020     0.024 x 0.084
``clean_tdata[63:34]``  out  east   M4     47.340 to 55.740    0.024 x 0.084
``scan_in[63:0]``       in   south  M5     2.892 to 193.356    0.024 x 0.084
``scan_out[63:0]``      out  south  M5     4.428 to 194.844    0.024 x 0.084
``scan_en``             in   south  M5     98.892              0.024 x 0.084
======================  ===  =====  =====  ==================  ================

.. pins-end

.. supply-begin

=======  ======  =====  ======  ========  ========  ================  ==================  ==================
Net      Use     Layer  Straps  Width um  Pitch um  Span in y um      First from west um  First from east um
=======  ======  =====  ======  ========  ========  ================  ==================  ==================
``VDD``  power   M9     18      1.600     10.800    2.151 to 163.359  9.560               4.588
``VSS``  ground  M9     18      1.600     10.800    2.151 to 163.359  4.160               9.988
=======  ======  =====  ======  ========  ========  ================  ==================  ==================

.. supply-end

.. upper-layers-begin

=====  ==========  ======  ========  ========  ===========
Layer  Direction   Straps  Width um  Pitch um  Free gap um
=====  ==========  ======  ========  ========  ===========
M8     horizontal  30      1.600     5.400     3.800
M9     vertical    36      1.600     5.400     3.800
=====  ==========  ======  ========  ========  ===========

.. upper-layers-end

.. abstract-begin

==================  ====================
Item                Value
==================  ====================
Size                197.748 x 165.510 um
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
``clk`` capacitance, fF                 15.659         16.116
``clk`` rise capacitance, fF            15.656         16.112
``clk`` fall capacitance, fF            15.659         16.116
arrival at the root clock buffer, ps    32.1           19.8
flops, count                            16,647         16,647
insertion to flops, min, ps             303.4          176.8
insertion to flops, mean, ps            318.2          187.8
insertion to flops, max, ps             332.3          196.7
SRAM clock pins, count                  20             20
insertion to SRAM clock pins, min, ps   320.4          188.1
insertion to SRAM clock pins, mean, ps  332.0          196.4
insertion to SRAM clock pins, max, ps   339.6          201.8
======================================  =============  ===========

.. clock-end
