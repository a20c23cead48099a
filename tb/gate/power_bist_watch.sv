module power_bist_watch (
  input logic bist_en
);

  always @(posedge bist_en)
    $display("WINDOW bist_on %0.3f %m", $realtime);

  always @(negedge bist_en)
    $display("WINDOW bist_off %0.3f %m", $realtime);

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist power_bist_watch u_power_watch (.bist_en(A_BIST_EN));
bind RM_IHPSG13_1P_64x64_c2_bm_bist power_bist_watch u_power_watch (.bist_en(A_BIST_EN));
bind RM_IHPSG13_1P_256x32_c2_bm_bist power_bist_watch u_power_watch (.bist_en(A_BIST_EN));
