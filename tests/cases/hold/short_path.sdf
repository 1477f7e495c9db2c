(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT \$gbuf\$proc_clk/CLKO core.launch_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$proc_clk/CLKO core.capture_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT core.launch_TRELLIS_FF_Q/Q core.capture_TRELLIS_FF_Q/M (50:55:60) (50:55:60))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE core.launch_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE core.capture_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
  )
)
