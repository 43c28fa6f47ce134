rtl/kpiv_product.sv
tests/unit/product_tb.sv
