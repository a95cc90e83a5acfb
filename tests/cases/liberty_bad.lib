/* ===========================================================================
   liberty_bad.lib  Block model with one moved, one missing arc
   =========================================================================== */
library (hoiho_ctw_ss) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  lu_table_template(check_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(delay_2x3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("0.25,5.76,46.08");
  }

  cell (hoiho_ctw) {
    area : 108801.792;
    slew_derate_from_library 1.000;
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 6.0652;
      timing() {
        related_pin : "core_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("851.59");
        }
      }
    }
    pin("core_rst_n") {
      direction : input;
      capacitance : 1.2491;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(check_2x2) {
 values("80.09,88.11",\
 "78.72,86.74");
        }
      }
    }
    pin("axi_awready") {
      direction : input;
      capacitance : 0.5814;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(check_2x2) {
 values("157.13,154.51",\
 "168.02,165.40");
        }
        fall_constraint(check_2x2) {
 values("165.51,163.12",\
 "176.40,174.01");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(check_2x2) {
 values("68.42,73.37",\
 "58.48,63.43");
        }
        fall_constraint(check_2x2) {
 values("71.83,76.56",\
 "61.89,66.62");
        }
      }
    }
    pin("axi_arvalid") {
      direction : output;
      capacitance : 0.2512;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x3) {
 values("426.24,434.22,512.63",\
 "443.13,451.12,529.52");
        }
        cell_fall(delay_2x3) {
 values("423.13,430.22,478.41",\
 "440.02,447.11,495.30");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(delay_2x3) {
 values("448.27,464.12,568.67",\
 "465.04,480.89,585.43");
        }
      }
    }
  }
}
