/* ============================================================================
   bf_pll_ff.lib
   PLL timing view, fast corner
   ============================================================================ */

library ("bf_pll__ff_n40C_1v95") {

    /* ------------------------------------------------------------------------
       Units and thresholds
       ------------------------------------------------------------------------ */
    technology ("cmos");
    delay_model                   : "table_lookup";
    bus_naming_style              : "%s[%d]";
    time_unit                     : "1ns";
    voltage_unit                  : "1V";
    current_unit                  : "1mA";
    leakage_power_unit            : "1nW";
    pulling_resistance_unit       : "1kohm";
    capacitive_load_unit (1.0, "pf");
    input_threshold_pct_rise      : 50.0;
    input_threshold_pct_fall      : 50.0;
    output_threshold_pct_rise     : 50.0;
    output_threshold_pct_fall     : 50.0;
    slew_lower_threshold_pct_rise : 20.0;
    slew_lower_threshold_pct_fall : 20.0;
    slew_upper_threshold_pct_rise : 80.0;
    slew_upper_threshold_pct_fall : 80.0;
    slew_derate_from_library      : 1.0;
    default_cell_leakage_power    : 0.0;
    default_max_transition        : 1.5;

    /* ------------------------------------------------------------------------
       Operating conditions
       ------------------------------------------------------------------------ */
    nom_process                   : 1.0;
    nom_temperature               : -40.0;
    nom_voltage                   : 1.95;
    operating_conditions ("ff_n40C_1v95") {
        process                   : 1.0;
        temperature               : -40.0;
        voltage                   : 1.95;
        tree_type                 : "balanced_tree";
    }
    default_operating_conditions  : "ff_n40C_1v95";
    voltage_map ("VDDA", 1.80);
    voltage_map ("VSSA", 0.00);

    type ("cfg_bus") {
        base_type                 : "array";
        data_type                 : "bit";
        bit_width                 : 8;
        bit_from                  : 7;
        bit_to                    : 0;
        downto                    : "true";
    }

    /* ------------------------------------------------------------------------
       PLL macro
       ------------------------------------------------------------------------ */
    /* No leakage or internal power is given, because the 5.4 mW drawn from
       VDDA is added per instance in the sign-off configuration. */
    cell ("bf_pll") {
        area                      : 25200.0;
        is_macro_cell             : "true";
        dont_touch                : "true";
        dont_use                  : "true";

        pg_pin ("VDDA") {
            pg_type               : "primary_power";
            voltage_name          : "VDDA";
        }
        pg_pin ("VSSA") {
            pg_type               : "primary_ground";
            voltage_name          : "VSSA";
        }

        /* Reference input */
        pin ("ref_clk") {
            direction             : "input";
            clock                 : "true";
            capacitance           : 0.0050;
            max_transition        : 0.50;
            related_power_pin     : "VDDA";
            related_ground_pin    : "VSSA";
        }

        /* Static configuration */
        bus ("cfg") {
            bus_type              : "cfg_bus";
            direction             : "input";
            capacitance           : 0.0025;
            max_transition        : 1.50;
            related_power_pin     : "VDDA";
            related_ground_pin    : "VSSA";
        }

        /* The loop regenerates the clock, so clk_out has no arc from ref_clk.
           The core clock is created on this pin. */
        pin ("clk_out") {
            direction             : "output";
            max_capacitance       : 0.500;
            related_power_pin     : "VDDA";
            related_ground_pin    : "VSSA";
        }

        /* The lock detector runs on the reference, so lock changes after a
           reference edge. The arc gives the timer a start for the paths that
           the top bounds with set_max_delay; lock is asynchronous to the
           core and ring clocks. */
        pin ("lock") {
            direction             : "output";
            max_capacitance       : 0.100;
            related_power_pin     : "VDDA";
            related_ground_pin    : "VSSA";
            timing () {
                related_pin       : "ref_clk";
                timing_type       : rising_edge;
                cell_rise (scalar)       { values ("0.700"); }
                cell_fall (scalar)       { values ("0.700"); }
                rise_transition (scalar) { values ("0.100"); }
                fall_transition (scalar) { values ("0.100"); }
            }
        }
    }
}
