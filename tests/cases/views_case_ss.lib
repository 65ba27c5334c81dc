library (views_case_ss) {
  comment : "corner SS at 0.63 V and 100 C, written from views_case.odb";
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  cell ("views_case") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(scalar) {
          values("100");
        }
      }
    }
    pin("dout") {
      direction : output;
      capacitance : 0.0;
    }
  }
}
