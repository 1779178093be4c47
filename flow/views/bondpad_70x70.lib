/* Bond pad of the pad ring: a metal plate without devices, so no arcs and
   no load, valid at every corner. */
library (bondpad_70x70) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pf);
  current_unit : "1uA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 1.2;
  default_cell_leakage_power : 0;
  default_fanout_load : 0;
  default_inout_pin_cap : 0;
  default_input_pin_cap : 0;
  default_output_pin_cap : 0;

  cell (bondpad_70x70) {
    area : 4900.0;
    dont_use : true;
    dont_touch : true;
    cell_leakage_power : 0;
    pin (pad) {
      direction : input;
      capacitance : 0.0;
    }
  }
}
