/* ===========================================================================
 * pads.lib : pad cells as plain logic for equivalence
 * =========================================================================== */

library (equiv_pads) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  capacitive_load_unit (1, pf);
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";

  /* Signal pads */
  cell (sg13g2_IOPadIn) {
    area : 1;
    pg_pin (iovdd) {
      pg_type : primary_power;
    }
    pg_pin (iovss) {
      pg_type : primary_ground;
    }
    pg_pin (vdd) {
      pg_type : primary_power;
    }
    pg_pin (vss) {
      pg_type : primary_ground;
    }
    pin (pad) {
      direction : input;
    }
    pin (p2c) {
      direction : output;
      function : "pad";
    }
  }

  cell (sg13g2_IOPadOut16mA) {
    area : 1;
    pg_pin (iovdd) {
      pg_type : primary_power;
    }
    pg_pin (iovss) {
      pg_type : primary_ground;
    }
    pg_pin (vdd) {
      pg_type : primary_power;
    }
    pg_pin (vss) {
      pg_type : primary_ground;
    }
    pin (c2p) {
      direction : input;
    }
    pin (pad) {
      direction : output;
      function : "c2p";
    }
  }

  /* Supply pads */
  cell (sg13g2_IOPadVdd) {
    area : 1;
    pg_pin (iovdd) {
      pg_type : primary_power;
    }
    pg_pin (iovss) {
      pg_type : primary_ground;
    }
    pg_pin (vdd) {
      pg_type : primary_power;
    }
    pg_pin (vss) {
      pg_type : primary_ground;
    }
  }
  cell (sg13g2_IOPadVss) {
    area : 1;
    pg_pin (iovdd) {
      pg_type : primary_power;
    }
    pg_pin (iovss) {
      pg_type : primary_ground;
    }
    pg_pin (vdd) {
      pg_type : primary_power;
    }
    pg_pin (vss) {
      pg_type : primary_ground;
    }
  }
  cell (sg13g2_IOPadIOVdd) {
    area : 1;
    pg_pin (iovdd) {
      pg_type : primary_power;
    }
    pg_pin (iovss) {
      pg_type : primary_ground;
    }
    pg_pin (vdd) {
      pg_type : primary_power;
    }
    pg_pin (vss) {
      pg_type : primary_ground;
    }
  }
  cell (sg13g2_IOPadIOVss) {
    area : 1;
    pg_pin (iovdd) {
      pg_type : primary_power;
    }
    pg_pin (iovss) {
      pg_type : primary_ground;
    }
    pg_pin (vdd) {
      pg_type : primary_power;
    }
    pg_pin (vss) {
      pg_type : primary_ground;
    }
  }
}
