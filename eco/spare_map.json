{
 "start": "build/eco/6_eco.def",
 "changed_registers": [
  {
   "name": "_139925_",
   "pin": "A1",
   "old_net": "_029513_",
   "new_net": "eco2_enable_b"
  },
  {
   "name": "_139925_",
   "pin": "B1",
   "old_net": "_029513_",
   "new_net": "eco2_enable_b"
  },
  {
   "name": "u_seq.overflow_q$_DFF_P_",
   "pin": "D",
   "old_net": "_032514_",
   "new_net": "eco2_flag_d_b"
  },
  {
   "name": "_184541_",
   "pin": "B3",
   "old_net": "net21546",
   "new_net": "eco2_flag_out"
  }
 ],
 "gates": [
  {
   "instance": "spare_21_5",
   "cell": "BUFx4_ASAP7_75t_R",
   "inputs": {
    "A": "_053280_"
   },
   "output": {
    "Y": "eco2_flush_n"
   }
  },
  {
   "instance": "spare_19_1",
   "cell": "NAND2x1_ASAP7_75t_R",
   "inputs": {
    "A": "eco2_flush_n",
    "B": "net14622"
   },
   "output": {
    "Y": "eco2_stale"
   }
  },
  {
   "instance": "spare_19_5",
   "cell": "BUFx4_ASAP7_75t_R",
   "inputs": {
    "A": "eco2_stale"
   },
   "output": {
    "Y": "eco2_stale_w"
   }
  },
  {
   "instance": "spare_17_2",
   "cell": "NOR2x1_ASAP7_75t_R",
   "inputs": {
    "A": "net12704",
    "B": "eco2_stale_w"
   },
   "output": {
    "Y": "eco2_enable"
   }
  },
  {
   "instance": "spare_17_5",
   "cell": "BUFx4_ASAP7_75t_R",
   "inputs": {
    "A": "eco2_enable"
   },
   "output": {
    "Y": "eco2_enable_b"
   }
  },
  {
   "instance": "spare_17_0",
   "cell": "NAND2x1_ASAP7_75t_R",
   "inputs": {
    "A": "_032514_",
    "B": "_032514_"
   },
   "output": {
    "Y": "eco2_overflow_n"
   }
  },
  {
   "instance": "spare_17_3",
   "cell": "NOR2x1_ASAP7_75t_R",
   "inputs": {
    "A": "eco2_overflow_n",
    "B": "eco2_stale_w"
   },
   "output": {
    "Y": "eco2_flag_d"
   }
  },
  {
   "instance": "spare_17_1",
   "cell": "NAND2x1_ASAP7_75t_R",
   "inputs": {
    "A": "eco2_flag_d",
    "B": "eco2_flag_d"
   },
   "output": {
    "Y": "eco2_flag_n"
   }
  },
  {
   "instance": "spare_17_4",
   "cell": "INVx2_ASAP7_75t_R",
   "inputs": {
    "A": "eco2_flag_n"
   },
   "output": {
    "Y": "eco2_flag_d_b"
   }
  },
  {
   "instance": "spare_19_4",
   "cell": "INVx2_ASAP7_75t_R",
   "inputs": {
    "A": "_016020_"
   },
   "output": {
    "Y": "eco2_start"
   }
  },
  {
   "instance": "spare_20_5",
   "cell": "BUFx4_ASAP7_75t_R",
   "inputs": {
    "A": "eco2_start"
   },
   "output": {
    "Y": "eco2_start_b"
   }
  },
  {
   "instance": "spare_21_4",
   "cell": "INVx2_ASAP7_75t_R",
   "inputs": {
    "A": "_053280_"
   },
   "output": {
    "Y": "eco2_flush"
   }
  },
  {
   "instance": "spare_22_2",
   "cell": "NOR2x1_ASAP7_75t_R",
   "inputs": {
    "A": "eco2_flush",
    "B": "eco2_start_b"
   },
   "output": {
    "Y": "eco2_keep_e"
   }
  },
  {
   "instance": "spare_22_0",
   "cell": "NAND2x1_ASAP7_75t_R",
   "inputs": {
    "A": "net21545",
    "B": "eco2_keep_e"
   },
   "output": {
    "Y": "eco2_flag_mask"
   }
  },
  {
   "instance": "spare_22_5",
   "cell": "BUFx4_ASAP7_75t_R",
   "inputs": {
    "A": "eco2_flag_mask"
   },
   "output": {
    "Y": "eco2_flag_out"
   }
  }
 ],
 "new_nets": [
  "eco2_flush_n",
  "eco2_stale",
  "eco2_stale_w",
  "eco2_enable",
  "eco2_enable_b",
  "eco2_flag_d",
  "eco2_flag_n",
  "eco2_flag_d_b",
  "eco2_start",
  "eco2_start_b",
  "eco2_flush",
  "eco2_keep_e",
  "eco2_flag_mask",
  "eco2_flag_out",
  "eco2_overflow_n"
 ],
 "cuts": []
}
