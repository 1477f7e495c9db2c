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
        (INTERCONNECT \$gbuf\$proc_clk/CLKO core.row_xing.wr_gray_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$mem_clk/CLKO core.row_xing.rd_sees_gray_0_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$mem_clk/CLKO core.row_xing.rd_sees_gray_1_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$proc_clk/CLKO core.fanbeam.fan_xing.wr_gray_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$mem_clk/CLKO core.fanbeam.fan_xing.rd_sees_gray_0_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$mem_clk/CLKO core.fanbeam.fan_xing.rd_sees_gray_1_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT core.row_xing.wr_gray_TRELLIS_FF_Q/Q core.row_xing.rd_sees_gray_0_TRELLIS_FF_Q/M (1350:1375:1400) (1350:1375:1400))
        (INTERCONNECT core.row_xing.rd_sees_gray_0_TRELLIS_FF_Q/Q core.row_xing.rd_sees_gray_1_TRELLIS_FF_Q/M (350:375:400) (350:375:400))
        (INTERCONNECT core.fanbeam.fan_xing.wr_gray_TRELLIS_FF_Q/Q core.fanbeam.fan_xing.rd_sees_gray_0_TRELLIS_FF_Q/M (2050:2075:2100) (2050:2075:2100))
        (INTERCONNECT core.fanbeam.fan_xing.rd_sees_gray_0_TRELLIS_FF_Q/Q core.fanbeam.fan_xing.rd_sees_gray_1_TRELLIS_FF_Q/M (350:375:400) (350:375:400))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE core.row_xing.wr_gray_TRELLIS_FF_Q)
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
    (INSTANCE core.row_xing.rd_sees_gray_0_TRELLIS_FF_Q)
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
    (INSTANCE core.row_xing.rd_sees_gray_1_TRELLIS_FF_Q)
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
    (INSTANCE core.fanbeam.fan_xing.wr_gray_TRELLIS_FF_Q)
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
    (INSTANCE core.fanbeam.fan_xing.rd_sees_gray_0_TRELLIS_FF_Q)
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
    (INSTANCE core.fanbeam.fan_xing.rd_sees_gray_1_TRELLIS_FF_Q)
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
