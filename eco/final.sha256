17a00d2bffc262551e5ce92e74f4afb6ad4b37b7c6dc28c00268587a90a2bc4d  sncp.def
cb751bb5cfda8192eeded34f42d8e989965072feb1ab43514a94eaae28c29d04  sncp.v
