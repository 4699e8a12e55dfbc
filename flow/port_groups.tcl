# The partition's pins, grouped as its port budgets are.
set groups {
    vault_inputs   {vault_alloc_valid vault_alloc_header[*] vault_cpl_valid vault_cpl_slot[*]
                    vault_cpl_flit[*] vault_cpl_data[*]}
    vault_outputs  {vault_ready vault_alloc_slot[*] vault_credit vault_credit_link[*]}
    out_bus        {out_valid out_first out_last out_header[*] out_data[*] out_credit}
    tag_credit     {tag_credit[*]}
    config         {cfg_valid cfg_ordered[*] stat_retire stat_drop stat_error}
    reset          {core_rst_n}
    scan           {scan_en test_mode scan_in[*] scan_out[*]}
}
