# control crossing that takes its synchronized request as low until the apb reset pin is seen released, so that the acknowledge drops there instead of holding
/end else if (!source_released) begin/{
n
s/target_load <= 1'b0;/{target_load, acknowledge} <= 2'b00;/
}
