library (banjul_tile_ss) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,319.264");
  }
  cell (banjul_tile) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.6081;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
          values("118.1,118.1,118.1,118.1,118.1,118.1,118.1,118.1");
        }
        fall_constraint(template_1) {
          values("166.8,166.8,166.8,166.8,166.8,166.8,166.8,166.8");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("819.60785");
        }
        fall_constraint(scalar) {
          values("819.60785");
        }
      }
    }
  }
}
