/* ============================================================================
   pad_tristate.lib
   Logic of the three-state TDO pad for the equivalence checker
   ============================================================================ */

library (pad_tristate) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";

  cell (sg13g2_IOPadTriOut16mA) {
    pin (c2p) {
      direction : input;
    }
    pin (c2p_en) {
      direction : input;
    }
    pin (pad) {
      direction : output;
      function : "c2p";
      three_state : "!c2p_en";
    }
  }
}
