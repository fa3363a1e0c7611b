# CONNECTIONS OF THE HOST BLANKING CHANGE
# Each row moves one pin: instance, pin, the net that it is on in release
# 1.2 ("" for an open output) and the net that it goes to. Names are those
# of the database without escapes. The plan and its reasons are in the
# integration notes (Release 1.3: host blanking).

set blank_new_nets {
    blank_control blank_write_n blank_hold blank_next blank_q blank_drive
    blank_read_n blank_read blank_enable_a blank_enable_b
}

set blank_connections {
    {spare_g040_13_nor2_1       A       spare_g040_t0_net  _000886_}
    {spare_g040_13_nor2_1       B       spare_g040_t0_net  _000948_}
    {spare_g040_13_nor2_1       Y       {}                 blank_control}

    {spare_g040_11_nand2_1      A       spare_g040_t1_net  blank_control}
    {spare_g040_11_nand2_1      B       spare_g040_t1_net  eco_net_78}
    {spare_g040_11_nand2_1      Y       {}                 blank_write_n}

    {spare_g040_02_mux2_1       S       spare_g040_t0_net  blank_write_n}
    {spare_g040_02_mux2_1       A0      spare_g040_t0_net  {u_reg_bridge.access_wdata[1]}}
    {spare_g040_02_mux2_1       A1      spare_g040_t0_net  blank_q}
    {spare_g040_02_mux2_1       X       {}                 blank_hold}

    {spare_g040_10_and2_1       A       spare_g040_t0_net  blank_hold}
    {spare_g040_10_and2_1       B       spare_g040_t0_net  net7678}
    {spare_g040_10_and2_1       X       {}                 blank_next}

    {spare_g040_00_sdfrbpq_1    D       spare_g040_t0_net  blank_next}
    {spare_g040_00_sdfrbpq_1    CLK     spare_g040_t0_net  clknet_leaf_20_clk_core}
    {spare_g040_00_sdfrbpq_1    RESET_B spare_g040_t0_net  spare_g040_t1_net}
    {spare_g040_00_sdfrbpq_1    SCE     spare_g040_t0_net  eco_scan_en_net_3}
    {spare_g040_00_sdfrbpq_1    SCD     spare_g040_t0_net  u_config_regs.commit_refused}
    {spare_g040_00_sdfrbpq_1    Q       {}                 blank_q}
    {{u_frame_ctrl.launch_check$_SDFF_PP0_} SCD u_config_regs.commit_refused blank_q}

    {spare_g040_05_buf_4        A       spare_g040_t0_net  blank_q}
    {spare_g040_05_buf_4        X       {}                 blank_drive}

    {spare_g040_08_a21oi_1      A1      spare_g040_t1_net  blank_control}
    {spare_g040_08_a21oi_1      A2      spare_g040_t1_net  blank_q}
    {spare_g040_08_a21oi_1      B1      spare_g040_t1_net  eco_net_632}
    {spare_g040_08_a21oi_1      Y       {}                 blank_read_n}
    {spare_g040_16_inv_1        A       spare_g040_t1_net  blank_read_n}
    {spare_g040_16_inv_1        Y       {}                 blank_read}
    {{u_reg_bridge.read_hold[1]$_DFF_P_} D eco_net_632     blank_read}

    {spare_g043_13_nor2_1       A       spare_g043_t1_net  _006200_}
    {spare_g043_13_nor2_1       B       spare_g043_t1_net  blank_drive}
    {spare_g043_13_nor2_1       Y       {}                 blank_enable_a}
    {spare_g043_14_nor2_1       A       spare_g043_t1_net  _006200_}
    {spare_g043_14_nor2_1       B       spare_g043_t1_net  blank_drive}
    {spare_g043_14_nor2_1       Y       {}                 blank_enable_b}

    {rebuffer2752               A       _006199_           blank_enable_a}
    {_077774_                   A       _006200_           net2753}
    {_077778_                   A       net2751            blank_enable_a}
    {_077779_                   A       _006198_           blank_enable_a}
    {_077780_                   A       _006199_           blank_enable_a}
    {_077781_                   A       _006199_           blank_enable_b}
    {_077783_                   A       _006199_           blank_enable_b}
    {_077784_                   A       net2751            blank_enable_b}
    {_077785_                   A       _006199_           blank_enable_b}
}
