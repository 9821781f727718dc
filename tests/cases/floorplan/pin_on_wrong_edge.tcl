# A DRAM read address pin moved to the south edge
place_pin -pin_name {m_axi_araddr[0]} -layer M5 -location {50.004 0.1} -pin_size {0.024 0.2} -placed_status
