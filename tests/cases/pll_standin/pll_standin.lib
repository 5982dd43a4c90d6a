/* Receiver PLL stand-in for the test top */
library (pll_standin) {
    delay_model : table_lookup;
    time_unit : "1ns";
    voltage_unit : "1V";
    current_unit : "1mA";
    pulling_resistance_unit : "1kohm";
    leakage_power_unit : "1nW";
    capacitive_load_unit (1, pf);
    nom_process : 1.0;
    nom_temperature : 25.0;
    nom_voltage : 1.8;
    default_max_transition : 1.5;
    voltage_map (VPWR, 1.8);
    voltage_map (VGND, 0.0);

    /* The output is a clock source, created by the top's constraints on clk_out. The stand-in
       has no arc from ref_in, so the reference only loads its net. */
    cell (pll_standin) {
        area : 230400;
        is_macro_cell : true;
        dont_touch : true;
        dont_use : true;
        pg_pin (VPWR) {
            voltage_name : VPWR;
            pg_type : primary_power;
        }
        pg_pin (VGND) {
            voltage_name : VGND;
            pg_type : primary_ground;
        }
        pin (ref_in) {
            direction : input;
            capacitance : 0.010;
            max_transition : 1.0;
            related_power_pin : VPWR;
            related_ground_pin : VGND;
        }
        pin (clk_out) {
            direction : output;
            max_capacitance : 0.100;
            related_power_pin : VPWR;
            related_ground_pin : VGND;
        }
    }
}
