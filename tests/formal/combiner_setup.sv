    // setup never meets a byte of the previous record
    always @* assert (!(setup && byte_keep));
