/* budget_view_slice.lib  Small slice view for the budget view check */
library (age_slice_case) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  lu_table_template(check_template) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,20,80");
    index_2("0,20,80");
  }
  lu_table_template(clock_template) {
    variable_1 : input_net_transition;
    index_1("0,20,80");
  }
  lu_table_template(delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,80");
    index_2("1,10,40");
  }
  lu_table_template(slew_template) {
    variable_1 : total_output_net_capacitance;
    index_1("1,10,40");
  }
  type ("bc_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("scan_in") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("credit_return") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("scan_out") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("age_slice") {
    area : 100.0;
    is_macro_cell : true;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.4;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(clock_template) {
 values("240,250,270");
        }
        cell_fall(clock_template) {
 values("245,255,275");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(clock_template) {
 values("290,300,320");
        }
        cell_fall(clock_template) {
 values("295,305,325");
        }
      }
    }
    pin("bc_valid") {
      direction : input;
      capacitance : 0.8;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check_template) {
 values("150,140,130",\
 "152,142,132",\
 "160,150,140");
        }
        fall_constraint(check_template) {
 values("150,140,130",\
 "152,142,132",\
 "160,150,140");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check_template) {
 values("-70,-60,-50",\
 "-72,-62,-52",\
 "-80,-70,-60");
        }
        fall_constraint(check_template) {
 values("-70,-60,-50",\
 "-72,-62,-52",\
 "-80,-70,-60");
        }
      }
    }
    pin("cfg_load") {
      direction : input;
      capacitance : 0.9;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check_template) {
 values("60,55,50",\
 "62,57,52",\
 "70,65,60");
        }
        fall_constraint(check_template) {
 values("60,55,50",\
 "62,57,52",\
 "70,65,60");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check_template) {
 values("20,25,30",\
 "18,23,28",\
 "10,15,20");
        }
        fall_constraint(check_template) {
 values("20,25,30",\
 "18,23,28",\
 "10,15,20");
        }
      }
    }
    pin("drain_ready") {
      direction : input;
      capacitance : 3.7;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check_template) {
 values("170,165,160",\
 "172,167,162",\
 "180,175,170");
        }
        fall_constraint(check_template) {
 values("170,165,160",\
 "172,167,162",\
 "180,175,170");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check_template) {
 values("52,54,56",\
 "50,52,54",\
 "42,44,46");
        }
        fall_constraint(check_template) {
 values("52,54,56",\
 "50,52,54",\
 "42,44,46");
        }
      }
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.85;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check_template) {
 values("72,70,68",\
 "74,72,70",\
 "82,80,78");
        }
        fall_constraint(check_template) {
 values("72,70,68",\
 "74,72,70",\
 "82,80,78");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check_template) {
 values("6,8,10",\
 "4,6,8",\
 "-4,-2,0");
        }
        fall_constraint(check_template) {
 values("6,8,10",\
 "4,6,8",\
 "-4,-2,0");
        }
      }
    }
    pin("scan_en") {
      direction : input;
      capacitance : 2.4;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check_template) {
 values("152,150,148",\
 "154,152,150",\
 "162,160,158");
        }
        fall_constraint(check_template) {
 values("152,150,148",\
 "154,152,150",\
 "162,160,158");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check_template) {
 values("150,152,154",\
 "148,150,152",\
 "140,142,144");
        }
        fall_constraint(check_template) {
 values("150,152,154",\
 "148,150,152",\
 "140,142,144");
        }
      }
    }
    pin("idle") {
      direction : output;
      capacitance : 0.3;
      max_capacitance : 92.16;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_template) {
 values("440,450,480",\
 "450,460,490",\
 "470,480,510");
        }
        rise_transition(slew_template) {
 values("15,25,70");
        }
        cell_fall(delay_template) {
 values("435,445,475",\
 "445,455,485",\
 "465,475,505");
        }
        fall_transition(slew_template) {
 values("14,22,55");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_template) {
 values("465,475,505",\
 "475,485,515",\
 "495,505,535");
        }
        rise_transition(slew_template) {
 values("16,26,71");
        }
        cell_fall(delay_template) {
 values("460,470,500",\
 "470,480,510",\
 "490,500,530");
        }
        fall_transition(slew_template) {
 values("15,23,56");
        }
      }
    }
    pin("drain_valid") {
      direction : output;
      capacitance : 0.44;
      max_capacitance : 92.16;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_template) {
 values("435,445,475",\
 "445,455,485",\
 "465,475,505");
        }
        rise_transition(slew_template) {
 values("14,24,69");
        }
        cell_fall(delay_template) {
 values("430,440,470",\
 "440,450,480",\
 "460,470,500");
        }
        fall_transition(slew_template) {
 values("13,21,54");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_template) {
 values("460,470,500",\
 "470,480,510",\
 "490,500,530");
        }
        rise_transition(slew_template) {
 values("15,25,70");
        }
        cell_fall(delay_template) {
 values("455,465,495",\
 "465,475,505",\
 "485,495,525");
        }
        fall_transition(slew_template) {
 values("14,22,55");
        }
      }
    }
    bus("bc_data") {
      bus_type : bc_data;
      direction : input;
      capacitance : 0.0000;
    pin("bc_data[1]") {
      direction : input;
      capacitance : 0.77;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check_template) {
 values("154,150,146",\
 "156,152,148",\
 "164,160,156");
        }
        fall_constraint(check_template) {
 values("154,150,146",\
 "156,152,148",\
 "164,160,156");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check_template) {
 values("-77,-75,-73",\
 "-79,-77,-75",\
 "-87,-85,-83");
        }
        fall_constraint(check_template) {
 values("-77,-75,-73",\
 "-79,-77,-75",\
 "-87,-85,-83");
        }
      }
    }
    pin("bc_data[0]") {
      direction : input;
      capacitance : 0.67;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check_template) {
 values("139,137,135",\
 "141,139,137",\
 "149,147,145");
        }
        fall_constraint(check_template) {
 values("139,137,135",\
 "141,139,137",\
 "149,147,145");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check_template) {
 values("-54,-52,-50",\
 "-56,-54,-52",\
 "-64,-62,-60");
        }
        fall_constraint(check_template) {
 values("-54,-52,-50",\
 "-56,-54,-52",\
 "-64,-62,-60");
        }
      }
    }
    }
    bus("scan_in") {
      bus_type : scan_in;
      direction : input;
      capacitance : 0.0000;
    pin("scan_in[1]") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check_template) {
 values("100,98,96",\
 "102,100,98",\
 "110,108,106");
        }
        fall_constraint(check_template) {
 values("100,98,96",\
 "102,100,98",\
 "110,108,106");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check_template) {
 values("-20,-18,-16",\
 "-22,-20,-18",\
 "-30,-28,-26");
        }
        fall_constraint(check_template) {
 values("-20,-18,-16",\
 "-22,-20,-18",\
 "-30,-28,-26");
        }
      }
    }
    pin("scan_in[0]") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check_template) {
 values("100,98,96",\
 "102,100,98",\
 "110,108,106");
        }
        fall_constraint(check_template) {
 values("100,98,96",\
 "102,100,98",\
 "110,108,106");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check_template) {
 values("-20,-18,-16",\
 "-22,-20,-18",\
 "-30,-28,-26");
        }
        fall_constraint(check_template) {
 values("-20,-18,-16",\
 "-22,-20,-18",\
 "-30,-28,-26");
        }
      }
    }
    }
    bus("credit_return") {
      bus_type : credit_return;
      direction : output;
      capacitance : 0.0000;
    pin("credit_return[1]") {
      direction : output;
      capacitance : 0.2;
      max_capacitance : 92.16;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_template) {
 values("420,430,460",\
 "430,440,470",\
 "450,460,490");
        }
        rise_transition(slew_template) {
 values("12,22,68");
        }
        cell_fall(delay_template) {
 values("415,425,455",\
 "425,435,465",\
 "445,455,485");
        }
        fall_transition(slew_template) {
 values("11,20,53");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_template) {
 values("445,455,485",\
 "455,465,495",\
 "475,485,515");
        }
        rise_transition(slew_template) {
 values("13,23,69");
        }
        cell_fall(delay_template) {
 values("440,450,480",\
 "450,460,490",\
 "470,480,510");
        }
        fall_transition(slew_template) {
 values("12,21,54");
        }
      }
    }
    pin("credit_return[0]") {
      direction : output;
      capacitance : 0.2;
      max_capacitance : 92.16;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_template) {
 values("420,430,460",\
 "430,440,470",\
 "450,460,490");
        }
        rise_transition(slew_template) {
 values("12,22,68");
        }
        cell_fall(delay_template) {
 values("415,425,455",\
 "425,435,465",\
 "445,455,485");
        }
        fall_transition(slew_template) {
 values("11,20,53");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_template) {
 values("445,455,485",\
 "455,465,495",\
 "475,485,515");
        }
        rise_transition(slew_template) {
 values("13,23,69");
        }
        cell_fall(delay_template) {
 values("440,450,480",\
 "450,460,490",\
 "470,480,510");
        }
        fall_transition(slew_template) {
 values("12,21,54");
        }
      }
    }
    }
    bus("scan_out") {
      bus_type : scan_out;
      direction : output;
      capacitance : 0.0000;
    pin("scan_out[1]") {
      direction : output;
      capacitance : 0.14;
      max_capacitance : 92.16;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_template) {
 values("380,390,420",\
 "390,400,430",\
 "410,420,450");
        }
        rise_transition(slew_template) {
 values("9,17,48");
        }
        cell_fall(delay_template) {
 values("375,385,415",\
 "385,395,425",\
 "405,415,445");
        }
        fall_transition(slew_template) {
 values("9,15,37");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_template) {
 values("405,415,445",\
 "415,425,455",\
 "435,445,475");
        }
        rise_transition(slew_template) {
 values("9,17,48");
        }
        cell_fall(delay_template) {
 values("400,410,440",\
 "410,420,450",\
 "430,440,470");
        }
        fall_transition(slew_template) {
 values("9,15,37");
        }
      }
    }
    pin("scan_out[0]") {
      direction : output;
      capacitance : 0.14;
      max_capacitance : 92.16;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_template) {
 values("380,390,420",\
 "390,400,430",\
 "410,420,450");
        }
        rise_transition(slew_template) {
 values("9,17,48");
        }
        cell_fall(delay_template) {
 values("375,385,415",\
 "385,395,425",\
 "405,415,445");
        }
        fall_transition(slew_template) {
 values("9,15,37");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_template) {
 values("405,415,445",\
 "415,425,455",\
 "435,445,475");
        }
        rise_transition(slew_template) {
 values("9,17,48");
        }
        cell_fall(delay_template) {
 values("400,410,440",\
 "410,420,450",\
 "430,440,470");
        }
        fall_transition(slew_template) {
 values("9,15,37");
        }
      }
    }
    }
  }
}
