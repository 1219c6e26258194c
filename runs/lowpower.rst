Power recovery (release 2.1)
============================

Release 2.0 breakdown
---------------------

The figures below come from release 2.0's sign-off run, ``signoff run
signoff/nr3d_compact.toml --release`` on the clean-clone build of commit
``590edd5``, at the typical corner on the bench workload. They are an
estimate, because the SRAMs have only the kit's typical view. The tables
were made by ``checks/power_units.py`` from the run's instance power and
the layout's final netlist.

.. list-table:: Sign-off power groups (mW)
   :header-rows: 1

   * - Group
     - Power (mW)
   * - total
     - 65.03
   * - internal
     - 51.89
   * - switching
     - 13.13
   * - leakage
     - 0.01
   * - clock
     - 7.46
   * - sequential
     - 24.28
   * - combinational
     - 9.20
   * - macro
     - 24.09

.. list-table:: Power by unit
   :header-rows: 1

   * - Unit
     - Instances
     - Flip-flops
     - Power (mW)
     - Share (%)
   * - ``u_line_buffer``
     - 1,114
     - 128
     - 18.71
     - 28.8
   * - ``u_filter.tap_row``
     - 4,984
     - 915
     - 7.89
     - 12.1
   * - clock tree
     - 1,065
     - 0
     - 6.95
     - 10.7
   * - ``u_prev_buffer``
     - 662
     - 64
     - 6.42
     - 9.9
   * - ``u_filter.radius``
     - 6,545
     - 355
     - 4.86
     - 7.5
   * - ``u_window``
     - 2,695
     - 725
     - 4.32
     - 6.6
   * - ``u_filter.u_divider``
     - 2,161
     - 238
     - 2.39
     - 3.7
   * - ``u_filter.u_scale_c``
     - 4,030
     - 88
     - 1.65
     - 2.5
   * - ``u_filter.u_scale_y``
     - 3,977
     - 88
     - 1.55
     - 2.4
   * - ``u_stream_ctrl``
     - 1,629
     - 256
     - 1.28
     - 2.0
   * - ``u_prev_window``
     - 784
     - 224
     - 1.26
     - 1.9
   * - ``u_filter.previous_line``
     - 268
     - 187
     - 1.06
     - 1.6
   * - ``u_filter.row``
     - 227
     - 140
     - 0.97
     - 1.5
   * - ``u_filter.u_sharpen``
     - 1,073
     - 75
     - 0.81
     - 1.3
   * - ``u_filter.u_motion``
     - 988
     - 46
     - 0.63
     - 1.0
   * - ``u_filter.u_blend``
     - 569
     - 50
     - 0.50
     - 0.8
   * - ``u_bist``
     - 611
     - 134
     - 0.49
     - 0.8
   * - ``u_filter.dividend``
     - 665
     - 44
     - 0.47
     - 0.7
   * - ``u_filter.term_line``
     - 76
     - 60
     - 0.41
     - 0.6
   * - ``u_filter.center_line``
     - 61
     - 48
     - 0.32
     - 0.5
   * - ``u_in_skid``
     - 224
     - 41
     - 0.31
     - 0.5
   * - ``u_out_skid``
     - 211
     - 39
     - 0.30
     - 0.5
   * - ``u_prev_skid``
     - 216
     - 39
     - 0.29
     - 0.4
   * - ``u_filter.u_scale_w``
     - 906
     - 26
     - 0.24
     - 0.4
   * - ``u_config``
     - 1,475
     - 472
     - 0.15
     - 0.2
   * - ``u_filter.divisor_triple``
     - 179
     - 16
     - 0.14
     - 0.2
   * - ``u_filter.factor_line``
     - 43
     - 32
     - 0.13
     - 0.2
   * - ``u_filter.side_line``
     - 26
     - 26
     - 0.12
     - 0.2
   * - ``u_filter.divisor``
     - 50
     - 14
     - 0.10
     - 0.2
   * - ``u_filter.spatial``
     - 52
     - 20
     - 0.09
     - 0.1
   * - ``u_filter.pipe_gate``
     - 32
     - 0
     - 0.06
     - 0.1
   * - ``u_filter.valid``
     - 30
     - 13
     - 0.06
     - 0.1
   * - ``u_filter.filtered_c``
     - 9
     - 8
     - 0.06
     - 0.1
   * - ``u_pix_reset``
     - 4
     - 2
     - 0.01
     - 0.0
   * - ``u_cfg_reset``
     - 3
     - 2
     - 0.01
     - 0.0
   * - ``u_filter.weight_zero``
     - 33
     - 1
     - 0.00
     - 0.0
   * - fill and taps
     - 52,657
     - 0
     - 0.00
     - 0.0
   * - total
     - 90,334
     - 4,616
     - 65.03
     - 100.0

.. list-table:: Power by class
   :header-rows: 1

   * - Class
     - Instances
     - Power (mW)
     - Share (%)
   * - SRAM macro
     - 6
     - 24.09
     - 37.0
   * - flip-flop
     - 4,616
     - 24.28
     - 37.3
   * - clock gate
     - 115
     - 0.51
     - 0.8
   * - clock tree buffer
     - 1,065
     - 6.95
     - 10.7
   * - combinational
     - 26,758
     - 7.92
     - 12.2
   * - repair buffer
     - 5,117
     - 1.28
     - 2.0
   * - fill
     - 52,657
     - 0.00
     - 0.0
   * - total
     - 90,334
     - 65.03
     - 100.0
