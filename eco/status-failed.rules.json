{
  "top": "ekf_engine",
  "register": "u_covport.failed_q",
  "register_output": "failed_n",
  "scan": true,
  "anchors": [
    "u_covport.cov_rsp_data_q[8]",
    "u_covport.taken_q",
    "u_sequencer.status_code[0]",
    "u_result.result_state[0]",
    "u_reset_sync_covport.rst_n_sync"
  ],
  "leaves": {
    "rst_n": {
      "support": {
        "r": "u_reset_sync_covport.rst_n_sync"
      },
      "function": "r"
    },
    "taken": {
      "support": {
        "t": "u_covport.taken_q"
      },
      "function": "t"
    },
    "status_read": {
      "support": {
        "w": "u_covport.request_write_q",
        "a": "u_covport.request_addr_q[10:0]"
      },
      "function": "not w and a == 2046"
    },
    "load_n": {
      "support": {
        "v": "u_sequencer.status_valid",
        "s": "u_result.result_state[1:0]"
      },
      "function": "not (v and s == 0)"
    },
    "code0_n": {
      "support": {
        "c": "u_sequencer.status_code[0]"
      },
      "function": "not c"
    },
    "code1_n": {
      "support": {
        "c": "u_sequencer.status_code[1]"
      },
      "function": "not c"
    },
    "code2_n": {
      "support": {
        "c": "u_sequencer.status_code[2]"
      },
      "function": "not c"
    },
    "code3_n": {
      "support": {
        "c": "u_sequencer.status_code[3]"
      },
      "function": "not c"
    },
    "taken_n": {
      "pin": "driver(u_covport.cov_rsp_data_q[8]/D)/A2"
    },
    "data8_read": {
      "pin": "driver(u_covport.cov_rsp_data_q[8]/D)/A3"
    }
  },
  "gates": [
    [
      "capture_n",
      "NAND2",
      [
        "taken",
        "status_read"
      ],
      "u_covport.cov_rsp_data_q[8]"
    ],
    [
      "report",
      "NOR2",
      [
        "capture_n",
        "failed_n"
      ],
      "u_covport.cov_rsp_data_q[8]"
    ],
    [
      "data8_load",
      "AO22",
      [
        "taken_n",
        "data8_read",
        "report",
        "report"
      ],
      "u_covport.cov_rsp_data_q[8]"
    ],
    [
      "code_low",
      "NAND2",
      [
        "code0_n",
        "code1_n"
      ]
    ],
    [
      "code_high",
      "NAND2",
      [
        "code2_n",
        "code3_n"
      ]
    ],
    [
      "code_ok",
      "NOR2",
      [
        "code_low",
        "code_high"
      ]
    ],
    [
      "set",
      "NOR2",
      [
        "load_n",
        "code_ok"
      ]
    ],
    [
      "failed",
      "INV",
      [
        "failed_n"
      ]
    ],
    [
      "keep",
      "AO22",
      [
        "set",
        "set",
        "failed",
        "capture_n"
      ]
    ],
    [
      "next_n",
      "NAND2",
      [
        "rst_n",
        "keep"
      ]
    ],
    [
      "next",
      "INV",
      [
        "next_n"
      ]
    ]
  ],
  "check": {
    "set": "not load_n and not (code0_n and code1_n and code2_n and code3_n)",
    "next": "rst_n and ((not load_n and not (code0_n and code1_n and code2_n and code3_n)) or (not failed_n and not (taken and status_read)))",
    "data8_load": "(taken_n and data8_read) or (taken and status_read and not failed_n)"
  },
  "outputs": {
    "register/D": "next",
    "driver(u_covport.cov_rsp_data_q[8]/D)/A2": "data8_load",
    "driver(u_covport.cov_rsp_data_q[8]/D)/A3": "data8_load"
  }
}