# The timing model loses the setup and hold arcs of div_sync.
/^    pin("div_sync") {$/,/^    }$/{
  /^      timing() {$/,/^      }$/d
}
