library (ltj_engine_typical) {
  delay_model : "table_lookup";
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_voltage : 0.70;
  cell ("saltpan_ltj") {
    pin("clk") {
      direction : input;
      max_transition : 320;
      clock : true;
    }
    pin("d") {
      direction : input;
      max_transition : 320;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("20.0");
        }
        fall_constraint(scalar) {
          values("20.0");
        }
      }
    }
  }
}
