# A new inverter, which a metal-only change can't have
odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_inv_1] eco_extra_inverter
