s/^    assign product = {13'd0, partial_low} + /    assign product = /
