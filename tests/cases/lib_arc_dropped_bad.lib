library (case_arc_dropped) {
  cell (case_block) {
    pin ("data_out") {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (table_1) {
          index_1("1, 2");
          values("10, 20");
        }
      }
    }
  }
}
