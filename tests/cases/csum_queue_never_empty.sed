s/count <= count - 1'b1;/count <= (count - 1'b1) | 3'b001;/
