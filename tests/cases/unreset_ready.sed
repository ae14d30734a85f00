/if (!hresetn) begin/{n;s/hreadyout <= 1'b1;/hreadyout <= 1'bx;/}
