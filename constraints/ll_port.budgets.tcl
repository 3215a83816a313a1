# Port partition budgets

# Budgets in ps against the mean clock arrival at the partition's registers.
# They come from the top's floorplan (see the specification, chapter on port budgets).
set budget(pcs_rx_in)     540
# The top's clock mux and root buffer bring RX_CLK to the partition's pin up
# to 60 ps after the PCS edge at the top's port, while the data passes only a
# port buffer. With the partition's own tree of about 100 ps at FF, the
# receive inputs hold from 170 ps before the registers' mean arrival.
set budget(pcs_rx_hold)   -170
set budget(pcs_tx_out)    405
set budget(pcs_tx_in)     405
set budget(top_in)        400
set budget(top_out)       400
set budget(bank_out)      500
set budget(ring)          4500
set budget(scan)          3000
set budget(crossing)      888
set budget(driver)        BUFx4_ASAP7_75t_R
set budget(load)          3.0
