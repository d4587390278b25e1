rtl/ste_record_stages.sv
