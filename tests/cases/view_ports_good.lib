/* a timing view with one arc of each kind on one bit of each port group, for scripts/view_ports.py */
library (view_ports_case) {
  cell (dsk_top) {
    pin("link_data[0]") {
      direction : input;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(t) {
 values("1.5,2.5");
        }
        fall_constraint(t) {
 values("3.5,4.5");
        }
      }
    }
    pin("link_data[0]") {
      direction : input;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(t) {
 values("1.5,2.5");
        }
        fall_constraint(t) {
 values("3.5,4.5");
        }
      }
    }
    pin("egress_data[0]") {
      direction : output;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(t) {
 values("100.0,110.0");
        }
        cell_fall(t) {
 values("90.0,95.0");
        }
      }
    }
    pin("lookup_req_flow[0]") {
      direction : input;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(t) {
 values("1.5,2.5");
        }
        fall_constraint(t) {
 values("3.5,4.5");
        }
      }
    }
    pin("lookup_req_flow[0]") {
      direction : input;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(t) {
 values("1.5,2.5");
        }
        fall_constraint(t) {
 values("3.5,4.5");
        }
      }
    }
    pin("lookup_rsp_mask[0]") {
      direction : output;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(t) {
 values("100.0,110.0");
        }
        cell_fall(t) {
 values("90.0,95.0");
        }
      }
    }
    pin("ring_in_data[0]") {
      direction : input;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(t) {
 values("1.5,2.5");
        }
        fall_constraint(t) {
 values("3.5,4.5");
        }
      }
    }
    pin("ring_in_data[0]") {
      direction : input;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(t) {
 values("1.5,2.5");
        }
        fall_constraint(t) {
 values("3.5,4.5");
        }
      }
    }
    pin("ring_out_data[0]") {
      direction : output;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(t) {
 values("100.0,110.0");
        }
        cell_fall(t) {
 values("90.0,95.0");
        }
      }
    }
  }
}
