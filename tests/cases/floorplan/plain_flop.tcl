# expect: is a plain DFFHQNx1_ASAP7_75t_L
odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] unswapped_flop
