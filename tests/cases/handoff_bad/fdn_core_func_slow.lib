/* ==============================================================================
 *  fdn_core_func_slow.lib  timing model cut short, for the read-back
 * ============================================================================== */
library (fdn_core_func_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);

  cell ("fdn_core") {
    area : 10064546.000;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0581;
