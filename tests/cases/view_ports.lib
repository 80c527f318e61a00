/* ----------------------------------------------------------------------
   view_ports.lib     Timing view of the case with every port
   ---------------------------------------------------------------------- */
library (view_case_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  type (bus_2) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }

  cell (view_case) {
    area : 100.0;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    bus (data_in) {
      bus_type : bus_2;
      direction : input;
      capacitance : 1.0;
    }
    pin (data_out) {
      direction : output;
    }
  }
}
