# =============================================================================
# a1_change.tcl: revision A1's change in spare cells
# =============================================================================

# Nets of A0 that the change reads: a start cell's pin, or the buffer tree
# below one, whose nearest branch takes a new load
set change_sources {
  {status_clock  pin  {u_core.u_reg_file.irq_status_q[0]$_DFF_PN0_}  CLK}
  {enable_clock  pin  {u_core.u_reg_file.irq_enable_q[0]$_DFF_PN0_}  CLK}
  {unit_reset    pin  {u_core.u_reg_file.irq_enable_q[0]$_DFF_PN0_}  RESET_B}
  {core_reset    tree u_core.u_core_reset.u_bypass                   X}
  {bist_done     pin  {u_core.u_mem_bist.bist_done$_DFF_PN0_}        Q}
  {irq_old       pin  {u_core.u_reg_file.irq_level$_DFF_PN0_}        D}
  {read_old      pin  {u_core.u_reg_file.response_data[5]$_DFF_P_}   D}
  {data5         pin  {u_core.u_reg_file.data_q[5]$_DFF_P_}          Q}
  {write         pin  {u_core.u_reg_file.write_q$_DFF_P_}            Q}
  {status0       pin  {u_core.u_reg_file.response_status[0]$_DFF_P_} Q}
  {status1       pin  {u_core.u_reg_file.response_status[1]$_DFF_P_} Q}
  {addr0         pin  {u_core.u_reg_file.addr_q[0]$_DFF_P_}          Q}
  {addr1         pin  {u_core.u_reg_file.addr_q[1]$_DFF_P_}          Q}
  {addr2         pin  {u_core.u_reg_file.addr_q[2]$_DFF_P_}          Q}
  {addr3         pin  {u_core.u_reg_file.addr_q[3]$_DFF_P_}          Q}
  {addr4         pin  {u_core.u_reg_file.addr_q[4]$_DFF_P_}          Q}
  {addr5         pin  {u_core.u_reg_file.addr_q[5]$_DFF_P_}          Q}
  {addr6         pin  {u_core.u_reg_file.addr_q[6]$_DFF_P_}          Q}
  {addr7         pin  {u_core.u_reg_file.addr_q[7]$_DFF_P_}          Q}
  {addr8         pin  {u_core.u_reg_file.addr_q[8]$_DFF_P_}          Q}
  {addr9         pin  {u_core.u_reg_file.addr_q[9]$_DFF_P_}          Q}
  {addr10        pin  {u_core.u_reg_file.addr_q[10]$_DFF_P_}         Q}
  {addr11        pin  {u_core.u_reg_file.addr_q[11]$_DFF_P_}         Q}
  {metal_bit0    pin  {u_core.u_reg_file.g_metal[0].u_option.u_tielo} L_LO}
}

# New gates in spare cells: name, cell, inputs, output
set change_gates {
  {done_flag     sdfrbp_1  {CLK status_clock RESET_B core_reset D done_next} {Q done}}
  {done_nor      nor2_1    {A done B bist_done}                             {Y done_held_n}}
  {done_or       inv_1     {A done_held_n}                                  {Y done_next}}

  {enable_flag   sdfrbp_1  {CLK enable_clock RESET_B core_reset D enable_next} {Q enable}}
  {enable_hold   mux2_1    {A0 enable A1 data5 S unit_reset}                {X enable_next}}

  {irq_term      a21oi_1   {A1 done A2 enable B1 irq_old}                   {Y irq_next_n}}
  {irq_or        inv_1     {A irq_next_n}                                   {Y irq_next}}

  {high_zero_0   nor2_1    {A addr11 B addr10}                              {Y high_zero_0}}
  {high_zero_1   nor2_1    {A addr9 B addr8}                                {Y high_zero_1}}
  {high_zero_2   nor2_1    {A addr7 B addr6}                                {Y high_zero_2}}
  {high_zero_3   nor2_1    {A addr5 B addr4}                                {Y high_zero_3}}
  {read_ok_0     nor2_1    {A addr2 B write}                                {Y read_ok_0}}
  {read_ok_1     nor2_1    {A status0 B status1}                            {Y read_ok_1}}
  {high_pair_0   nand2_1   {A high_zero_0 B high_zero_1}                    {Y high_pair_0_n}}
  {high_pair_1   nand2_1   {A high_zero_2 B high_zero_3}                    {Y high_pair_1_n}}
  {read_ok       nand2_1   {A read_ok_0 B read_ok_1}                        {Y read_ok_n}}
  {low_pair      xor2_1    {A addr1 B addr0}                                {X low_pair}}
  {low_match     nand2_1   {A addr3 B low_pair}                             {Y low_match_n}}
  {high_match    nor2_1    {A high_pair_0_n B high_pair_1_n}                {Y high_match}}
  {read_match    nor2_1    {A read_ok_n B low_match_n}                      {Y read_match}}
  {select_match  nand2_1   {A high_match B read_match}                      {Y select_n}}
  {read_bit      mux2_1    {A0 done A1 enable S addr1}                      {X read_bit}}
  {read_bit_n    inv_1     {A read_bit}                                     {Y read_bit_n}}
  {read_term     nor2_1    {A select_n B read_bit_n}                        {Y read_term}}
  {read_or_n     nor2_1    {A read_old B read_term}                         {Y read_next_n}}
  {read_or       inv_1     {A read_next_n}                                  {Y read_next}}
}

# Start cells whose pins move to another net
set change_moves {
  {{u_core.u_reg_file.irq_level$_DFF_PN0_}      RESET_B core_reset}
  {{u_core.u_reg_file.irq_level$_DFF_PN0_}      D       irq_next}
  {{u_core.u_reg_file.response_data[5]$_DFF_P_} D       read_next}
}

# Nets that take another driver: REVISION's metal number from 0 to 1
set change_drivers {
  {metal_bit0 {u_core.u_reg_file.g_metal[0].u_option.u_tiehi} L_HI}
}

# Clock leaves that take a new flop
set change_leaves {status_clock enable_clock}
