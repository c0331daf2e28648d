library (flrx_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1V";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 1.60;
  voltage_map("VGND", 0.00);
  voltage_map("VPWR", 1.60);
  type ("status_lock") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("flrx") {
    area : 75000.000;
    interface_timing : true;
    pg_pin("VGND") {
      pg_type : primary_ground;
      voltage_name : "VGND";
    }
    pg_pin("VPWR") {
      pg_type : primary_power;
      voltage_name : "VPWR";
    }
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 0.0024;
    }
    pin("core_rst_n") {
      direction : input;
      capacitance : 0.0019;
    }
    pin("irq") {
      direction : output;
      capacitance : 0.0021;
    }
    bus("status_lock") {
      bus_type : status_lock;
      direction : output;
      capacitance : 0.0000;
    pin("status_lock[0]") {
      direction : output;
      capacitance : 0.0021;
    }
    }
  }
}
