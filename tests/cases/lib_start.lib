library (case_start) {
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
    pin ("ready_out") {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (table_1) {
          index_1("1, 2");
          values("11, 21");
        }
      }
    }
  }
}
