# ------------------------------------------------------------------------------
# interfaces.py   Pin edge and layer of each interface
# ------------------------------------------------------------------------------

EDGE_LAYERS = {"north": "M5", "south": "M5", "west": "M4", "east": "M4"}

# Port name patterns, first match wins. Scan ports are left to each check.
PORT_EDGES = [
    (r"s_axis_", "north"),
    (r"m_axis_", "south"),
    (r"s_axil_", "south"),
    (r"(clk_core|clk_cfg|rst_core_n|rst_cfg_n|scan_en|test_mode)$", "south"),
    (r"(nb_in_|clk_nb$|rst_nb_n$)", "west"),
    (r"nb_out_", "east"),
]
