/^    pin("dec_extrinsic_valid") {$/,/^    }$/{
  /^      timing() {$/{
    N
    N
    /timing_type : setup_rising;/{
      :group
      N
      /\n      }$/!b group
      d
    }
  }
}
