library(tiny_typ) {
  delay_model : table_lookup ;
  capacitive_load_unit (1,pf) ;
  voltage_unit : "1V" ;
  time_unit : "1ns" ;
  cell(RM_IHPSG13_1P_TINY) {
    pin(A_MEN) {
      direction : input ;
    }
    pin(A_WEN) {
      direction : input ;
    }
    pin(A_REN) {
      direction : input ;
    }
    pin(A_CLK) {
      direction : input ;
      clock : "true" ;
      internal_power() {
        when : "!A_MEN & !A_WEN & !A_REN";
        rise_power("scalar") { values (0); }
        fall_power("scalar") { values (0); }
      }
      internal_power() {
        when : "A_MEN & A_WEN & !A_REN";
        rise_power("scalar") { values (10); }
        fall_power("scalar") { values (0); }
      }
      internal_power() {
        when : "A_MEN & A_WEN & A_REN";
        rise_power("scalar") { values (12); }
        fall_power("scalar") { values (0); }
      }
      internal_power() {
        when : "A_MEN & (!A_WEN & A_REN)";
        rise_power("scalar") { values (8); }
        fall_power("scalar") { values (0); }
      }
    }
  }
}
